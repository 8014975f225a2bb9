Vidalia-RCU plan
================

Vidalia-RCU is the redundant-thread checker and recovery unit of one core pair
of a fault-tolerant server processor. The processor runs each program twice,
leading on one core and trailing on the other, in the chip-level redundant
threading of "Detailed Design and Evaluation of Redundant Multithreading
Alternatives", sections 2 and 5, and has one unit per core pair. The unit is
one flat ASAP7 block, ``vidalia_rcu``, at 1.4 GHz (``clk``, 714 ps). It has
``LANES`` = 4 check lanes per direction and 28 SRAM macros, and the first
synthesis at four lanes gave 89,987 cells with every register kept, of which
26,675 are registers, against a planned 85,000 (section Area). What it does at
its ports is specified in "Vidalia-RCU interface". This document gives the
design behind it, its budgets, and its floorplan and clocking.

Data flow
---------

Each core's retire link enters at its own edge, core A on the west and core B
on the east, and ends in that core's ingest. The link has eight record slots
(1,024 bits), and the ingest moves the record in slot s mod 8 to check lane
s mod 4. It also checks parity, looks up the pair and role of the thread, and
computes the slack row of each record. A leading record is written into the
slack of its direction. A trailing record reads its twin's slack entry and
meets it in a compare register beside the macro. Each core's internal retire
bus of four records (512 bits) therefore goes to the write ports of its own
leading direction and to the compare lanes of the other direction, and both
buses cross the whole die.

The lane results of a direction merge, per pair and in order, in the verdict
unit at the centre of the die, whose output registers drive the verdict to
both edges. A verified register write goes into the checkpoint write queue of
its direction and from there into the checkpoint banks in the south band. Each
core's undo-log port feeds the log of the direction in which that core leads.
On a mismatch the recovery sequencer replays the pair's log to the leading
core and streams the checkpoint to both cores.

The AHB-Lite slave on ``hclk``, the registers, RAS reporting and the MBIST
controllers sit in the south band with the test pins.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - module
     - instances
     - content
   * - rcu_ingest
     - u_ingest_a, u_ingest_b
     - port registers, parity check, thread to pair and role, expected
       sequence per thread, group check, link slot to check lane, row
   * - rcu_slack
     - u_slack_ab, u_slack_ba
     - ``LANES`` (4) lanes of two fakeregfile_128x64 (u_sram_lo for bits
       63:0, u_sram_hi for 127:64), 128 rows, pair regions, one
       register-write bit per entry in flops, write and read addresses
   * - rcu_compare
     - u_compare_ab, u_compare_ba
     - per lane the compare register, a 128-bit equality and the lane result
   * - rcu_verdict
     - u_verdict_ab, u_verdict_ba
     - in-order merge per pair, verified sequence, halt on mismatch, verdict
       output registers, credit return
   * - rcu_checkpoint
     - u_checkpoint
     - eight fakeregfile_64x64 banks, one write queue per direction, 512
       parity flops, restore reads
   * - rcu_undo_log
     - u_undo_log_ab, u_undo_log_ba
     - two fakeram_256x128, one ring per pair, drop and free rules, replay
   * - rcu_recovery
     - u_recovery
     - pair states, one recovery sequencer, pending recoveries in order
   * - rcu_mbist
     - u_mbist
     - four March C- controllers
   * - rcu_ahb
     - u_ahb
     - AHB-Lite slave on ``hclk``, four-phase crossing to ``clk``
   * - rcu_regs
     - u_regs
     - configuration and status registers
   * - rcu_ras
     - u_ras
     - error classes, error log and counters, ``ras_`` output
   * - rcu_reset_sync
     - u_rst_sync, u_hrst_sync
     - two-flop reset synchronizers, bypassed in scan
   * - rcu_sram_2p_128x64, rcu_sram_2p_64x64, rcu_sram_1p_256x128
     - one per macro, each with u_macro
     - collar, MBIST comparator with its sticky fail flop, macro
   * - rcu_sync, rcu_clock_gate
     - where needed
     - two-flop synchronizer, clock gate on ICGx1_ASAP7_75t_R

Verify pipeline
---------------

A trailing group on the pins in cycle n passes six registers to its verdict.
No stage stalls, because every record was given its space by a credit. The
leading record uses the same first two stages and writes the macro at edge
n+3.

.. list-table::
   :header-rows: 1
   :widths: 9 25 21 45

   * - edge
     - register
     - place
     - path into it
   * - n+1
     - ingest, parity result
     - trailing core's edge
     - input delay 285 ps, leaving 404 ps for the input buffers and the
       32-bit parity trees (five XOR levels)
   * - n+2
     - slack read address and enable, trailing record copy 1
     - macro pins
     - pair lookup, a 7-bit row add and up to about 150 um of wire across
       the die
   * - n+3
     - macro input latch
     - macro
     - address registers beside the macro
   * - n+4
     - compare register, trailing record copy 2
     - macro pins
     - slack read, worked below
   * - n+5
     - lane result
     - beside the compare register
     - 128-bit equality and poison, about eight levels
   * - n+6
     - verdict output registers
     - centre
     - merge of four lanes per pair, up to 110 um of wire and at most about
       ten RVT levels
   * - pins
     - 
     - both edges
     - output delay 285 ps, leaving 404 ps to carry the verdict half the
       core's width to each edge

The slack read is the tightest stage because the macro's own clock-to-output
comes first. The gate and setup figures are read from the slow RVT library at
40 ps slew and a few fF of load, so they are estimates until the placed
timing.

.. list-table::
   :header-rows: 1

   * - slack read, n+3 to n+4
     - ps
   * - macro clock-to-output
     - 218
   * - 10% derate on it
     - 22
   * - two gates of lane select, about 55 each
     - 110
   * - setup of the compare register (SDFHx1)
     - 45
   * - setup uncertainty
     - 25
   * - total
     - 420
   * - left for wire and clock skew, of 714
     - 294

The compare register stands in the pin channel beside its macro, so the wire
is a few um and the margin covers the 60 ps skew budget with room to spare.
The verdict stage was the one that the review of this plan found short (R10
in "Vidalia-RCU design review"), and its registers therefore sit beside the
merge, not at the edges.

Sizes and margins
-----------------

Lane count
~~~~~~~~~~

The number of check lanes per direction, ``LANES``, sets the size of the
unit. The specification plans 8 and accepts 4 to 8 after trial synthesis, and
the sign-off command fits the build machine up to about 110,000 synthesized
cells in one level.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - run
     - ``LANES``
     - cells
   * - first synthesis (run 01)
     - 8
     - 113,296 with registers free to merge, 128,646 with every register
       kept
   * - release candidate (run 15)
     - 8
     - 136,446
   * - first synthesis at four lanes
     - 4
     - 89,987 with every register kept (26,675 registers)

At eight lanes a whole sign-off run needs about 12 hours on the build machine
(run 07 and the timing audit of run 15), which is longer than a working
session. ``LANES`` is therefore 4. The first synthesis at four lanes gives
26,028.5 um2 of standard cells and macros, and its timing estimate misses the
714 ps period by 12 ps.

At four lanes each direction has 8 slack macros instead of 16, holds 512
leading records, and verifies up to four records a cycle. Credits throttle
retirement to that rate. The checkpoint with its four writes a cycle per
direction, the undo log, the recovery sequencer, the AHB slave, RAS, the pin
names and the port widths are those of the eight-lane design. The checkpoint
write queues and the ingest port registers do not shrink with the lanes.

Credit loop
~~~~~~~~~~~

The credit loop sets most sizes. A core answers a credit in the next cycle, so
a reservation that a credit makes lives as follows, counting from the edge c at
which the credit register loads:

.. list-table::
   :header-rows: 1

   * - edge
     - slack entry (leading credit)
     - checkpoint reservation (trailing credit)
   * - c
     - leading credit loaded
     - trailing credit loaded, queue entry reserved
   * - c+1
     - leading record on the pins
     - trailing record on the pins
   * - c+4
     - record written
     - 
   * - c+5
     - trailing credit loaded
     - 
   * - c+6
     - trailing record on the pins
     - 
   * - c+7
     - 
     - verdict, entry written into the queue
   * - c+8
     - trailing read address
     - bank written, entry freed
   * - c+9
     - entry read
     - trailing credit loaded again
   * - c+10
     - leading credit loaded again
     - 

The slack loop is 10 cycles and the reservation loop 9. At four records a
cycle a pair needs 40 slack entries in flight, and at four checkpoint writes a
cycle a direction needs 36 queue reservations.

A thread gets at most 8 credits a cycle, and credits owed beyond that wait for
later cycles. At four lanes this never holds a pair back, because a group
carries at most four records. At eight lanes the whole region is owed when a
clear falls, and the credits of the entries freed meanwhile queue up behind
it. A pair that runs at 8 records a cycle from then on gets each freed entry's
credit only after the credits ahead of it, so its loop lasts as many cycles as
its region has rows, 16 at the smallest region, for as long as it keeps that
rate. Its credits still arrive 8 a cycle, so the pair keeps its rate.

Slack regions and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

Each direction has 128 rows of ``LANES`` entries, 512 records at
``LANES`` = 4. A pair owns 16, 32, 64 or 128 rows, 32 by default. The
smallest region, 64 entries, already covers the 40 of the loop, and the
default of 128 lets the trailing thread fall 88 records behind before the
leading thread waits. Four pairs at the default fill one direction exactly, so
the defaults are valid whichever way the pairs lead.

One register-write bit per slack entry, 1,024 flops in all, tells the trailing
credit logic which records need a checkpoint reservation.

Checkpoint write queue
~~~~~~~~~~~~~~~~~~~~~~

Each direction has one FIFO per check lane, 13 entries of {pair, destination,
data, ticket} each (``QUEUE_DEPTH`` in the RTL package), so 52 per direction
at ``LANES`` = 4. A lane takes at most one record a cycle, so a per-lane FIFO
needs one write port. Nine entries of each lane are common to all pairs and
four are guaranteed, one for each pair.

Each bank hands out tickets in sequence order as verified writes enter the
queue, and writes the lane head that holds its next ticket. Writes of one pair
to one register therefore reach the bank in sequence order, and the oldest
entry of a bank is always at a lane head, so the banks never wait on each
other. A reservation is freed at the edge at which its entry is written into a
bank.

The common part is sized from the loop. Four writes a cycle for nine cycles
hold 36 reservations, and one more group covers a cycle in which a bank
conflict delays a write. At eight lanes that is 44 reservations, or 5.5 per
lane. On top of that come waits behind a busy bank and the entry that the
sharing rule keeps back for a pair ahead in the cycle's priority. That margin
was measured at eight lanes with the testbench's workload (3 of 8 records
writing registers): 10 entries per lane gave 7.947 records verified a cycle,
12 gave 7.997 and 13 gave 8.000.

At four lanes the derivation holds only without its margin. The same four
writes a cycle now spread over four lanes, so each lane carries twice the
reservations. The loop and one group of four need 40 a direction, or 10 per
lane. A single pair can hold the nine common entries of a lane and its own
guaranteed one, which is exactly 10, so 13 entries per lane still cover the
loop but leave nothing for the waits behind a busy bank. The depth was not
swept again at four lanes. The measured rates still meet their goals there
(see `Throughput at four lanes`_), with checkpoint_rate at 4.000 for
destinations in order and verify_rate at 4.000 with 6 of 16 records writing
registers.

The guaranteed part exists because a reservation is held from the trailing
credit until the bank write. A pair whose trailing thread stops while holding
credits keeps its reservations, and with a common queue alone it would take
every entry and stop all pairs of its direction (case 5 of "Vidalia-RCU
design review"). A pair may reserve in a lane if it holds no entry there or
the lane's common part is not full, so every other pair keeps at least one
entry per lane and goes on, at four register writes per loop at worst. A
pair's unused reservations are released when its clear is asserted.

The testbench's directed scenarios of the sharing rule and the bank order
(stalled_trailing_thread_reservations, reservation_same_cycle and
checkpoint_bank_order in the protocol run) run only at eight lanes, so they
have not been run at four.

Checkpoint
~~~~~~~~~~

Bank k of a direction holds the registers whose destination bits 1:0 equal k,
at row {pair, destination bits 5:2}. Four banks of 64 rows hold 4 pairs x 64
registers, and every pair has rows in both directions because it can lead on
either core. With destinations in order the four banks each write once a
cycle, which gives the required 4.0 writes a cycle. Random destinations leave a
bank idle now and then, and that rate is measured and recorded only. The
banks and their rate do not depend on ``LANES``. A restore beat i reads row
{pair, i} of all four banks, so a restore takes 16 reads. The 512 parity
flops hold one bit per word of both directions.

Undo-log rings
~~~~~~~~~~~~~~

Each direction has 512 log entries in two fakeram_256x128 (entry i in macro
i[0], row i[8:1]), each holding {seq 12, address 40, prior word 64} and four
spare bits. A pair owns a ring of 64, 128, 256 or 512 entries, 128 by default,
and its entries are freed in order as its stores are verified. Rings per pair
keep one pair's stalled trailing thread from filling the log of another (R6).
A full ring stops the thread's log credits, so the L2 stops draining its
stores, but verification goes on without log credits and frees entries, so
the pair cannot deadlock.

The sequence compares are 12 bits wide and exact while two sequences lie
fewer than 2,048 apart. A kept entry has seq s after the verified sequence V
and at or before the leading thread's position L. L - V is at most the pair's
region (512 at most) plus the records between the slack read and the verdict
(six groups of four, 24), so s - V stays below 540. A log write that arrives
late is covered by the core rule that a leading thread stops retiring before
it is 2,048 records past its oldest undrained store. Then L - s is below 2,048,
and since V is at most L, V - s is too, so a late store that is already
verified is still seen as verified and dropped.

MBIST
~~~~~

March C- makes ten operations on each address in six elements (w0; r0,w1;
r1,w0; r0,w1; r1,w0; r0) and runs once per background, 20 operations per row.
The two-port macros get a seventh element after the checkerboard pass, a
masked write of the inverse and a read of the background, which tests their
write-mask pins, so they take 22 operations per row. The four controllers run
in parallel and take one operation a cycle, so the 256-row log macros set the
time: 5,120 cycles and 13 for the start synchronizer and the wait before the
result is taken, 5,133 in all. The slack controllers need 2,816 cycles and the
checkpoint one 1,408. The lane count changes how many wrappers a slack
controller drives, not its time. The specification's limit of 50,000 cycles
leaves a factor of nine.

Throughput at four lanes
~~~~~~~~~~~~~~~~~~~~~~~~

The testbench figures below come from the sign-off bench group at
``LANES`` = 4, on the RTL as first set to four lanes. Their goals are in
"Vidalia-RCU interface", section "Throughput and figures".

.. list-table::
   :header-rows: 1

   * - figure
     - at ``LANES`` = 4
   * - verify_rate
     - 4.000
   * - checkpoint_rate
     - 4.000
   * - checkpoint_random_rate
     - 2.407
   * - verdict_latency
     - 6
   * - mbist_cycles
     - 5,133

In that first run the limits run, the protocol run and the mbist_fault run
(its stuck bit was in ``u_slack_ba.g_lane[5].u_sram_hi``, a macro that does
not exist at four lanes) failed. With the bench at four lanes (commit
3b799b5) the group passed 16 of 16 items in run16_whole, with the same
verify_rate, checkpoint_rate, verdict_latency and mbist_cycles.

Clocking and resets
-------------------

``clk`` (714 ps, 1.4 GHz at SS, 0.63 V and 100 C) clocks everything except the
AHB slave and its side of the crossing, which run on ``hclk`` (2.0 ns,
asynchronous). Every register that the AHB reaches lives in the clk domain. An
access crosses by a four-phase request and acknowledge through two-flop
synchronizers, with address and data held stable, so an hclk reset can reset
the slave alone and the clk side returns to idle by itself. ``tst_mbist_start``
has its own synchronizer. ``tst_mbist_en`` has none, because it changes only
while the clk domain is in reset, and every mode holds it constant by case
analysis.

In each cycle a half of ERR_COUNT adds the event shown on ``ras_`` and the
events of its half that full RAS queues dropped in the cycle before, up to 9
in all, and stops at 0xFFFF. A write to ERR_COUNT reaches ``rcu_ras`` as the one-cycle
pulse ``count_clear`` from ``rcu_regs``, which loads each half with the events
of that cycle alone, also in a saturated half. The assertion
``a_count_clear`` checks that cycle in every simulation. The clear acts inside
the register crossing, so at the pins the order of a clear and an event that
crosses with it is free.

ASAP7 has no scan flop with an asynchronous reset. Each reset input therefore
passes a two-flop synchronizer on its own clock, and every register resets
synchronously from it. Only control registers are reset. Datapath registers
are qualified by valid bits that are.

Clock gates (rcu_clock_gate, test enable tied to ``tst_mode``) gate the slack
write, compare and checkpoint registers by their valid bits.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - mode
     - clocks
     - use
   * - func
     - ``clk`` 714 ps, ``hclk`` 2.0 ns
     - functional, test inputs low
   * - shift
     - both 10 ns (100 MHz)
     - scan shift, ``tst_mode`` and ``tst_scan_en`` high
   * - mbist
     - as func
     - MBIST at speed, ``tst_mbist_en`` high

Every mode signs off at the slow and the fast corner. Setup uncertainty is
25 ps and hold uncertainty 8 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - external delay
     - left inside, after uncertainty
   * - retire, restore, verdict
     - 285 ps
     - 404 ps
   * - log, replay
     - 355 ps
     - 334 ps
   * - RAS
     - 390 ps
     - 299 ps
   * - AHB-Lite
     - 1.0 ns of 2.0 ns
     - 975 ps

Test
----

Scan uses SDFHx1, whose only output is QN, swapped in after the floorplan and
stitched by location after a first global placement into 24 chains, one per
``tst_si[k]`` and ``tst_so[k]``. The chains stay within 5% of each other in
length. The 26,675 registers of the first synthesis at four lanes give about
1,112 flops a chain, an estimate until the chains of the four-lane layout are
read. A chain that holds hclk registers has a lockup latch where the clock
changes, and no chain ends on the first stage of a synchronizer. In scan mode
``tst_mode`` enables every clock gate and bypasses the reset synchronizers.

Each macro sits behind its wrapper. The collar is one 2:1 gate on each macro
input, selected by ``mbist_select``, which is static from ``tst_mbist_en``.
Read data goes to the functional register and to the MBIST comparator with no
gate between, and the comparator sets a sticky fail flop. The controllers
broadcast registered controls to their wrappers:

.. list-table::
   :header-rows: 1

   * - controller
     - macros
     - rows
   * - slack AB
     - 8 fakeregfile_128x64
     - 128
   * - slack BA
     - 8 fakeregfile_128x64
     - 128
   * - checkpoint
     - 8 fakeregfile_64x64
     - 64
   * - undo log
     - 4 fakeram_256x128
     - 256

The scan-inserted netlist and the chain definitions are among the views that
the integrator receives ("Vidalia-RCU integration notes").

Floorplan
---------

Outline
~~~~~~~

The die stands between the two cores and is 1.5 times as tall as wide, sized
for 62% starting utilization, taken as the standard-cell area of the
scan-inserted netlist plus the macro area, over the core area. At four lanes
the netlist holds 16,230 um2 of standard cells with every flop counted as
SDFHx1, and the 28 macros 11,985 um2, so the core is 174.096 x 261.360 um
(starting utilization 0.6201) inside a die of 178.416 x 267.840 um. The
netlist of release 1.3 holds 16,296 um2 of standard cells in the same core,
a starting utilization of 0.6215 (run 24). The core
width snaps to 0.432 um (sites and M5 tracks) and the height to 2.16 um (rows
and M4 tracks). The floorplan check in CI holds the placed design to the ratio
and the utilization.

Regions
~~~~~~~

The regions follow the data flow from west to east. The floorplan script
counts the lanes from the netlist's slack macros and cuts the regions from
the core width: each direction takes two slack columns of a macro and a 9 um
pin channel, and the edge strips and the centre share the rest 3:2:3.
Coordinates are in um from the core's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - region
     - content
   * - x 0 to 38.9
     - core A's ingest and port registers, restore output registers, and A's
       two log macros in the south part
   * - x 38.9 to 73.6
     - slack AB, 8 macros in two columns of four in the north, with a 9 um
       pin channel east of each column for its collars, write, read-address
       and compare registers, compare lanes and hold buffers
   * - x 73.6 to 100.6
     - verdict logic and verdict output registers of both directions,
       recovery sequencer
   * - x 100.6 to 135.2
     - slack BA, the mirror image of slack AB
   * - x 135.2 to 174.1
     - core B's mirror image of the west region
   * - y 0 to 113.4
     - checkpoint banks in a row below the verdict logic, AHB slave, MBIST
       controllers, RAS, test logic

Macros
~~~~~~

Every macro has its pins on its west side on M4 and blocks M1 to M4, so
routing crosses it on M5 to M7 only. Each macro is oriented with its pins
towards the logic that it serves, and sits on the site grid in x and on a
2.16 um grid in y.

.. list-table::
   :header-rows: 1
   :widths: 18 8 16 58

   * - macro
     - count
     - size (um)
     - placement
   * - fakeregfile_128x64
     - 16
     - 8.36 x 33.60
     - lane l in row l from the north (y 225.7, 189.0, 152.3, 115.6), low
       half on the edge side and high half on the centre side; slack AB
       flipped (MY) so that the pins face east, slack BA unflipped (R0) with
       the pins facing west; a 3.1 um gap between macros of a column lets M2
       and M4 cross
   * - fakeregfile_64x64
     - 8
     - 8.36 x 28.00
     - one row at y 11.9 from x 34.0 to 140.1, in pairs that face a shared
       9 um pin channel, AB banks west of the centre line and BA banks east
   * - fakeram_256x128
     - 4
     - 16.72 x 84.00
     - stacked at y 5.4 and 91.8, 10.8 um from the core edge; A's R0 at the
       west edge, B's MY at the east edge, pins facing the edge and its log
       and replay ports

A slack pin channel holds about 175 um2 of cells per macro, which fills a
9 um channel beside a 33.6 um macro and its gap to about 55%. The review found
6 um channels too narrow at 81% (R9). The log macros' channel is narrower,
because its cells are the log write registers, collars and port buffers of
one core's log port, and the row of checkpoint banks must clear the log
macros: their outer banks turn their blank sides to the log macros, 6.4 um
away.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - edge
     - layers
     - pins
     - order
   * - west (core A)
     - M4, M6
     - 1,623
     - retire slots 0 to 7 from north to south; verdict, restore, log and
       replay in the south part
   * - east (core B)
     - M4, M6
     - 1,623
     - mirror of the west edge
   * - south
     - M5, M7
     - 147
     - clocks, resets, AHB-Lite, RAS, test and scan

At 261.4 um, the west edge offers about 2,720 M4 and 2,040 M6 slots at one pin
every second track, so the core edges are about 34% full. The pin orders of
both core edges are committed as files that the integrator receives, and are
unchanged from eight lanes. Slot s feeds check lane s mod 4, so slots s and
s + 4 meet in the ingest's lane select.

Routing and power
~~~~~~~~~~~~~~~~~

Signals route up to M7. The retire buses cross the slack columns on M6. A
column of four macros is 145.8 um tall and offers about 2,280 M6 tracks for
the two 512-bit internal buses, or 45%.

Power straps are on M8 and M9 over the standard-cell rails, with a macro grid
of M5 straps that joins each macro's M4 supply pins. Static IR drop stays
within 3% per rail. Because drops of the levels add, the 3% is this block's
share, and the core-pair level keeps its own. The chip feeds each rail from
bumps 50 um apart, the two rails offset by 25 um, with the bump array centred
on the die.

A via stack from a macro's M5 strap to M8 takes M6 tracks. The regfiles draw
about 7.7 mW each on the workload by their Liberty views, well above the
specification's 2.0 mW, and the sign-off drop analysis takes that figure.
With the flow's own analysis at 7.7 mW, a stack on every fourth M8 strap of a
net over the checkpoint banks gave the worst drop of the die (4.28% on VSS at
bank 5), so every strap over a bank now has a stack. Over the slack macros a
stack on every strap left 62 M6 shorts after detailed routing, where the
retire buses cross the columns, and a stack on every second strap routes
clean. Over the log macros every fourth strap has a stack. The other M8
straps cross the macros without vias and still carry current across them.
The drop of the final layout is in the README's table and the run record
"Four lanes".

Clock tree
~~~~~~~~~~

``clk`` has one balanced tree to the registers and the macro clock pins
together, with non-default rules on its trunk. Its insertion delay is at most
380 ps and its skew at most 60 ps, to match the cores' port flops. ``hclk``
has its own small tree in the south band. The tree's buffers are SLVT: with
LVT buffers, the latest sink at SS on the flow's extraction was 385.5 ps in
run 12 and 418.4 ps in run 14, two placements of nearly the same netlist, so
LVT left no margin under the 380 ps limit.

Each SRAM clock pin has a buffer of its own, fed one level above the nearest
leaf, because a macro clock pin loads as much as fifty flops. Delay buffers in
front of it bring the macro clock to the earliest register's arrival. After
routing, a leaf net whose registers are reached more than 38 ps before the
latest sink at SS gets a delay buffer in front of its driver.

Area
----

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - item (first synthesis at four lanes)
     - count
     - area (um2)
   * - registers, as SDFHx1 at 0.3645 um2
     - 26,675
     - 9,723
   * - other cells after synthesis
     - 63,312
     - 6,507
   * - fakeregfile_128x64
     - 16
     - 4,494
   * - fakeregfile_64x64
     - 8
     - 1,873
   * - fakeram_256x128
     - 4
     - 5,618
   * - total
     - 
     - 28,215
   * - core at 62%
     - 
     - 45,502

The requirements estimate about 85,000 cells after synthesis at the planned
eight lanes, and about 40% fewer at four lanes, which gives about 51,000. After
trial synthesis the planned size at four lanes is about 85,000 cells.
Synthesis with registers free to merge gives 86,399 cells (25,215
registers), and with every register kept, as the flow builds it so that the
RTL check pairs them by name, 89,987 at the RTL freeze (run 16). Release 1.3
adds the ERR_COUNT clear and the count of dropped RAS events, with RAS queues
of 4 (8 for the recovery sequencer), and the sign-off size check counts
90,319 (run 24), 6% over the planned size and about 77% over the
requirements' four-lane estimate. The count does not fall by 40% because the
checkpoint write queues and the ingest port registers do not shrink with the
lanes, so the registers (26,758) still exceed the first estimate of 26,000 at
eight lanes. The size check bars the synthesized count at 1.5 times the
planned 85,000, that is at 127,500 cells. The final layout of run 24 holds
119,584 cells with the clock tree, hold and repair buffers and tie cells,
9.44% of them SLVT, against at most 28%.

RTL freeze
~~~~~~~~~~

``LANES`` is 4 (section "Lane count"). The outline was taken from the
four-lane RTL of commit 12c65af at 62% starting utilization and 1.5 times as
tall as wide, and is frozen: a die of 178.416 x 267.840 um (47,787 um2) around
a core of 174.096 x 261.360 um (45,502 um2). RTL changes need a reason from a
report, a review or a failing test, and keep the outline.
