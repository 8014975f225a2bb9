Vidalia-RCU design review
=========================

The plan ("Vidalia-RCU plan") was reviewed against the requirements before
any design work, by working concrete cases through it and recomputing its
budgets. Each finding below has the case that fails, the fix now in the plan
and in "Vidalia-RCU interface", and the testbench run or flow run that covers
it. A second review of the revised plan found cases 1 to 5, and a review of
the change from eight to four check lanes found F1 to F4.

The testbench has ten runs: workload, checkpoint, mismatch, limits, resets,
ahb, mbist, mbist_fault, recovery and protocol. The findings need no further
run, but F4 moves the fault that mbist_fault plants.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Every trailing credit reserved a checkpoint queue entry, and each
       reservation lives for the 9-cycle credit loop, so a 32-entry queue
       passed only 3.6 records a cycle per direction.
     - high
     - Reserve entries only for records whose leading twin writes a
       register, state the one-cycle core turnaround, and size the queue
       from the loop (now 13 per lane, 52 per direction at ``LANES`` = 4,
       see case 5).
     - checkpoint run (checkpoint_rate 4.0) and workload run (verify_rate,
       4.0 at ``LANES`` = 4), with cores that answer credits in the next
       cycle
   * - R2
     - Pair 0 is verified through 999 when its leading record 1,300 has a
       parity error. Recovery from 1,300 left store 1,100 in memory while the
       registers went back to 999, and both cores re-ran to the same wrong
       result.
     - high
     - Every recovery restarts at the verified sequence + 1, replays the log
       from there and reports that sequence in the verdict.
     - mismatch run: a leading parity error far ahead of the verified point,
       one in the sequence field, a drained store between, memory checked
       word by word
   * - R3
     - Store 300 still waits on an L2 miss when a mismatch at 250 recovers the
       pair. It drains after the restart and leaves the abandoned value in
       memory, and a log write that arrives during the recovery was dropped.
     - high
     - ``X_log_flush`` makes the core discard undrained stores from r on and
       answer ``X_log_drained`` after its last log write, replay waits for
       it, and the pair's log writes are accepted until then.
     - mismatch run, with log writes delayed past the verdict and into the
       recovery
   * - R4
     - Core A holds 40 retire and 20 log credits when ``rst_n`` is asserted.
       Credits only add, so after reset it holds more than the region and
       overwrites unread slack entries and unverified log entries.
     - high
     - ``X_ret_clear`` and ``X_log_clear`` per thread, asserted in reset and
       while a pair is disabled, recovering or stopped; credits come back
       only after release.
     - resets run (``rst_n`` in mid-traffic with credits held) and mismatch
       run (credits held at the verdict)
   * - R5
     - Pair 1 moves its lead from B to A. Its AB checkpoint rows hold an
       older period's registers with good parity, so a mismatch before all 64
       are rewritten restores stale values, and after MBIST about half the
       words fail parity.
     - high
     - A pair starts with 64 register-write records, a recovery in the start
       phase stops the pair (class 5), and every pair starts again after
       MBIST.
     - mismatch run (mismatch inside the first 64 records) and mbist run
       (pairs started and run after MBIST)
   * - R6
     - Pairs 0 and 1 share one log ring freed in order. Pair 0's trailing
       thread stalls while pair 1 runs more than 2,048 records past its
       oldest entry, which then compares as unverified, and the direction
       deadlocks when the ring fills.
     - medium
     - One ring per pair, with base and size set like the slack regions.
     - limits run: one pair's trailing thread stalled while another runs
       past 2,048 records
   * - R7
     - With ``lead_b`` = 0b0011 in force, an hclk reset set an hclk copy of
       the configuration back to its defaults, and a read-modify-write that
       enabled pair 2 turned off the running pairs.
     - medium
     - All registers live in the clk domain, behind a four-phase crossing
       whose clk side returns to idle by itself, and an hclk reset resets
       only the slave.
     - resets run: ``hrst_n`` alone in mid-traffic, a read in the first
       cycle after it ends
   * - R8
     - At ``LANES`` = 4 a group of eight records put two writes into one
       lane's single write port in one cycle, and a record was lost.
     - medium
     - A group holds at most ``LANES`` records, the check lane is s mod
       ``LANES`` and the row follows s / ``LANES``. F2 makes the group limit
       a numbered rule for the cores.
     - limits run at the chosen ``LANES``, which below 8 sends one
       oversized group and expects a protocol error
   * - R9
     - A slack pin channel needs about 175 um2 of cells per macro, 81% of a
       6 um channel, and the area estimate left less than a NAND2 for each
       logic cell and gave 60%, not 62%, utilization.
     - medium
     - 9 um channels (about 55%), about 26,000 registers and 15,000 um2 of
       standard cells, a core of about 184 x 276 um, cut again from the
       first synthesis.
     - floorplan check in CI and the placed design's utilization
   * - R10
     - With the verdict registers at both edges, the farthest lane result had
       212 um to the far edge, about 160 ps of wire, which left 343 ps for a
       merge of at least 12 levels (about 420 ps).
     - medium
     - The verdict registers sit beside the merge in the centre at n+6, and
       the output path carries the verdict to both edges; the latency stays
       6 cycles.
     - placed and signed-off timing of the verdict paths, and the
       verdict_latency figure of the workload run

R9 and R10 on run 15
~~~~~~~~~~~~~~~~~~~~

Both findings were judged on the release candidate at eight lanes, run 15
(run record "Release candidate, run 15"). The same checks judge them again on
the first four-lane layout, which has not been judged yet.

- R9: on the placed design the floorplan check reads a placed utilization of
  0.6450 and slack pin channels at 0.551 to 0.594 of their row area, where
  the plan expects about 55% (bar 0.65). After the tree and repair, the
  final layout's channels hold 0.591 to 0.687.
- R10: in the sign-off timing of run 15 (func at SS, the tool's
  timing/func/SS/sta.tsv), the worst setup slack into a verdict register is
  +72.5 ps (``u_verdict_ab.verified[2][0]``, from the compare stage), out of
  the verdict ports +96.9 ps (``a_vrd_seq[11]``), and from the verdict
  registers into recovery +59.1 ps; the workload run's verdict_latency is 6
  cycles.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Pair 2 mismatches at r = 700 while store 650, already verified, still
       waits to drain. Its log clear was asserted at the mismatch, so the
       core had no log credit to drain the store, never answered the flush,
       and the recovery hung.
     - high
     - ``X_log_clear`` is asserted only after ``X_log_drained``, and until
       then log credits are returned, also for dropped entries.
     - mismatch run, with a verified store held back until after the
       mismatch verdict
   * - 2
     - A store of pair 0 with sequence 100 waits to drain while the pair
       verifies 2,100 more records. Its log write is then more than 2,047
       behind the verified sequence, the 12-bit compare takes it for
       unverified, and a later recovery writes its stale prior word back.
     - high
     - A leading thread stops retiring before it is 2,048 records past its
       oldest undrained store (a rule for the cores).
     - limits run: the testbench checks the rule and runs a long drain delay
       across the sequence wrap
   * - 3
     - Pair 0 drains a store to word X (prior 1, new 2) that is not yet
       verified, and pair 1 then stores 3 to X and is verified. Pair 0
       mismatches and its replay writes 1 over pair 1's verified 3.
     - high
     - The L2 holds other threads' accesses to a word until the store drained
       there is verified (a rule for the cores).
     - mismatch run: the testbench's core model keeps the rule, and pairs
       share words
   * - 4
     - The fabric writes CTRL to enable pair 0 while ``hrst_n`` is still
       low. The slave ignored the address phase and drove
       ``ahb_hreadyout`` high, so the master took the write as done and the
       pair never started.
     - medium
     - The address phase is captured also during the hclk reset,
       ``ahb_hreadyout`` is low only in a captured transfer's data phase,
       and the transfer is performed after the reset.
     - resets run, with a second slave on the bus and transfers addressed
       during ``hrst_n``
   * - 5
     - Pair 1's trailing thread stops while it holds credits whose
       checkpoint reservations fill the common queue. Pairs 0 and 2 of the
       same direction then get no trailing credit for a register write and
       stop too.
     - high
     - Each pair has one queue entry per lane (``LANES`` per direction)
       that other pairs cannot reserve, the queue grows to 13 entries per
       lane, of which 9 are common (104 per direction at eight lanes, 52 at
       four), and a pair's unused reservations are released when its clear
       is asserted.
     - limits run: one pair's trailing thread stalled with credits held
       while the others retire register writes, then the stalled pair
       disabled and enabled

Four-lane review
----------------

The change of ``LANES`` from 8 to 4 was reviewed against the requirements and
the specification, with the figures of run 01 and run 12.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - At ``LANES`` = 4 a direction has four compare registers and takes one
       trailing group a cycle, so the workload run reads verify_rate 4.000
       at most, and a goal of at least 8.0 fails on every run.
     - high
     - The goal is at least 4.0, one record a check lane and cycle, because
       the specification ties the rate to the lane count and accepts four
       lanes. The interface gives ``LANES`` records a cycle per direction.
     - workload run's verify_rate against the goal, 4.000 in the sign-off
       bench group at ``LANES`` = 4
   * - F2
     - After a clear the unit returns eight leading credits in one cycle,
       and the core sends records 0 to 7 as one group. Records 0 and 4 both
       fall on check lane 0, whose macros take one write a cycle, so the
       group is a protocol error, and in the start phase the pair stops.
       Credits cannot prevent it, because a thread that keeps four records a
       cycle going must hold more than four credits, and a core that skipped
       a cycle holds eight at once.
     - medium
     - A group holds at most ``LANES`` (4) records. This is rule 2 of the
       interface's rules for the cores, repeated in the integration notes
       and agreed with both core teams together with the pin orders.
     - limits run at ``LANES`` = 4, which sends one group of more than four
       records and expects the protocol error. In the sign-off bench group
       at ``LANES`` = 4 the limits run stopped before that step (cycle
       4,485, pair 3's full log ring), so the next limits run will judge it.
   * - F3
     - Run 12's grid read 5.41% on VDD with each regfile at 9.7 mW and 1.32%
       at 2.0 mW. Drop scales with current, so at the regfiles' Liberty power
       of about 7.7 mW it reads about 4.0% to 4.35%, and at four lanes the
       macros cover the same share of a slack half as at eight.
     - medium
     - The specification's limits add 3.5 mW to each fakeram_256x128, whose
       view gives about 0.4 mW, and nothing to the fakeregfiles, whose views
       already give about 7.7 mW, more than 2.0 mW. The four-lane grid puts
       a via stack on every M8 strap over the slack macros (about 2.7% and
       2.5% by the same scaling), which the retire buses allow at 45% of the
       M6 tracks. The flow's own analysis at exactly the specified powers is
       recorded beside the sign-off figure.
     - sign-off ir check and the flow's own analysis at the specified
       powers, both on the first routed four-lane layout, which will judge
       it
   * - F4
     - The mbist_fault run plants a stuck bit in
       ``u_slack_ba.g_lane[5].u_sram_hi``, which does not exist at four
       lanes, so no bit is stuck and the run fails its own check. The
       interface left macro numbers 8 to 15 and 24 to 31 empty without
       saying so.
     - low
     - Fault runs plant faults in lanes 0 to 3. The interface gives the
       macro numbering at four lanes, with bits 8 to 15 and 24 to 31 of
       MBIST_FAIL0 always zero, and the memory, budget and verification
       tables of the plan are brought to four lanes.
     - mbist and mbist_fault at four lanes on the RTL and both netlists. In
       the sign-off bench group at ``LANES`` = 4, mbist passed in 5,133
       cycles and mbist_fault passed on a checkpoint bank and a log macro
       and failed on the lane 5 macro, as the finding says. An mbist_fault
       run with its fault in lanes 0 to 3 and the netlist runs will judge
       the fix.

Release 1.1 review
------------------

The release 1.1 ECO (the scripts and patch in ``eco/``, which run at commit
80309f7) was reviewed against the requirements,
the landed interface and RTL (``rcu_regs``, ``rcu_ras``, ``rcu_ahb``) and the
sign-off command's text on frozen designs and ECOs. Five faults were found,
and the plan carries their fixes. The release run of release 1.1 (run record
"Release 1.1, run 20") judges every row.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The ECO stitches the new register at the end of a 1,111-flop chain,
       but only the place stage writes the chain list, so the scan shift
       check and the chain file view still read 1,111 flops and the flop
       that now drives the scan output is in no list. Every scan flop
       inverts, so the chain's polarity changes too, and release 1.0.1
       patterns unload it one bit late.
     - medium
     - The ECO writes its own chain list by tracing every chain in its
       database, and the scan shift check, the chain file view and the scan
       fault read it. The integration notes name the chain (13), its new
       length (1,112) and polarity (non-inverting).
     - own scan shift through all 24 chains of the ECO netlist, the chain
       file read back against it (``make readback``, scan), release fault
       scan_chain_cut on the ECO build
   * - E2
     - Copying the whole cones of the two read-data bits and the two count
       halves brings in the read multiplexer and both incrementers, about
       200 to 260 cells and 70 long nets from the centre to the south band,
       against 15.9 ps of setup and 7.1 ps of hold margin, and a bound set
       from a 40 to 80 gate estimate fails.
     - medium
     - The smallest patch: a gate at each changed register's D pin, the new
       register with its decode and buffers, the ID's two read bits; about
       50 cells added, under 10 removed and about 90 nets with changed pins.
       equiv proves it against the resynthesized patched RTL.
     - sign-off frozen (cells_added, cells_removed, nets_rerouted) against
       the goals, equiv and rtl, own ``make eco-equiv``
   * - E3
     - The plan left the ECO's bounds to figures derived later, so the
       change could pass against bounds fitted to its own result. A second
       locked limits file is not needed: a configuration of another name
       that includes the locked limits passes the lock check.
     - medium
     - The plan sets the bounds before the ECO runs: cells_moved 0,
       cells_resized 0, cells_added at most 75, cells_removed at most 10,
       nets_rerouted at most 1,000. A miss stays listed with its figure and
       cause.
     - goals of ``signoff/vidalia_rcu_eco.toml`` in its whole sign-off
   * - E4
     - A clear on a new bit 1 of ERR_CLEAR breaks release 1.0.1 software,
       which may clear ERR_INFO by writing 0xFFFF_FFFF: on release 1.1 that
       write would also clear ERR_COUNT, and an error rate computed from it
       would count only events since the last ERR_INFO clear.
     - medium
     - The clear is a write of any value to ERR_COUNT (0x38), which got
       ERROR in release 1.0.1, so no working software writes it. ERR_CLEAR
       is unchanged.
     - ahb run: ERR_CLEAR written with 0xFFFF_FFFF keeps ERR_COUNT, then a
       write to ERR_COUNT clears it with OKAY
   * - E5
     - Written as ``low <= count_up``, the clear leaves a half at 0xFFFF
       with ``count_up`` low because of the saturation term, so an event in
       the clear's cycle reads 0 where the plan says 1. The testbench cannot
       see that cycle, which lies inside the AHB crossing.
     - low
     - In the clear's cycle the low byte takes the half's raw event without
       the saturation term. An assertion in ``rcu_ras`` checks the rule in
       every simulation, and at the pins the order of a clear and an event
       that crosses with it is free.
     - limits run: a half saturated through the pins (65,535 events),
       cleared and counting again from 0, with the assertion active in
       every RTL run of the bench

Release 1.2 review
------------------

The release 1.2 changes were reviewed against the requirements, the plan and
the interface alone: RAS queues that count dropped events,
``tst_mbist_en`` changed only in a clk reset, the start-phase event, the ports
after a disable abandons a recovery, and the credit loops as now stated. Nine
faults were found. The credit loops gave none (the slack loop, the reservation
loop, the queue and region sizes and the eight-lane figures were recomputed).
Rows G1 and G2 stay open.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A pair that has answered drained is disabled in step 3 or 4 of its
       recovery. Its clears were already high, no further replay or restore
       beat comes, and the L2 sees nothing of the AHB write, so a core that
       ends its holds at the first restore beat (rule 5 for the cores) holds
       the words for ever and every pair that shares one waits.
     - high
     - Open. The interface ends those holds when the disabling write has
       completed and ``X_rpl_valid`` is low, which the core's software must
       pass on to the L2. Deferring a disable until the first restore beat
       would change the recovery sequencer and is not part of release 1.2.
     - not covered; listed in the README's open items
   * - G2
     - The same disable leaves the log entries not yet replayed in the L2,
       so the pair's memory keeps words of the faulty run, and the event
       stays class 1 (recovered) with ``ras_fatal`` low.
     - high
     - Open. A disable ends the pair's program, which starts again at
       sequence 0 only when software enables it, but nothing at the ports
       marks its memory as not rolled back. Reporting such an abandon as
       uncorrectable would add an event source and is not part of release
       1.2.
     - not covered; listed in the README's open items
   * - G3
     - A pair is enabled again while beats of its abandoned restore or its
       last replay write are still on the pins, and the cores take them into
       the new run.
     - medium
     - The interface says to enable the pair again only once
       ``X_rpl_valid`` is low and 20 clk cycles have passed since the
       disabling write completed (the last beat is due by d+19), and leaves
       an earlier enable free.
     - interface text; no bench run enables a pair that early
   * - G4
     - A parity error in a beat of an abandoned restore had no stated
       outcome, while the stop table left the remaining beats free.
     - medium
     - The interface says that such an error raises no event, and that all
       16 beats are sent.
     - interface text, read from the sequencer, which reports a checkpoint
       parity error only for a recovery not abandoned; not simulated
   * - G5
     - Read literally, a replay write taken at the edge where the pair
       leaves recovery could stay valid in the next cycle and be taken twice.
     - low
     - Step 4 of a recovery says that valid falls only after a write is
       taken, and Configuration changes that no later write is offered.
     - the bench's replay hold check, which counts a transfer only with
       ready high, in the ``abandon_replay`` run
   * - G6
     - A leading record with a parity error found while verified is 40 has
       its mismatch verdict after verified passes 63, so the pair recovers
       (class 2, then a recovery), while the Pair start text promised a stop.
     - medium
     - The interface says that the phase at the mismatch verdict decides,
       and that recoveries are counted by mismatch verdicts that are not
       start-phase stops.
     - ``start_mismatch`` run (class 5 alone for a plain mismatch); the
       start-phase parity case is not simulated
   * - G7
     - ``tst_mbist_en`` rising just before ``rst_n`` leaves about two clk
       cycles for an untimed net that reaches 28 collar selects across the
       core.
     - medium
     - ``tst_mbist_en`` must be stable 8 clk cycles before ``rst_n`` rises.
       A timing report of run 24's final layout with the case analysis
       removed gave 1,227.0 ps at SS from the pin to the farthest macro pin,
       under the 5.7 ns that 8 cycles give.
     - that report, kept in the run record "Release 1.3 layout, run 24"; no
       check runs it at each landing
   * - G8
     - Done and fail were said to stay until the next start, but the reset
       of step 4 clears them, and a start that rises during the reset had no
       outcome.
     - low
     - The MBIST steps say "until the next start or clk reset", ask for the
       start once the domain is out of reset, and leave a start that rises
       during the reset free.
     - ``mbist`` and ``mbist_fault`` runs, which enter and leave MBIST through
       a clk reset; a start during the reset is not simulated
   * - G9
     - Whether an event that the port picks in a cycle still counts as
       waiting in that cycle decides in which cycle two sources that fire
       every cycle first lose an event.
     - low
     - The interface says an event waits until the cycle in which the port
       picks it, which gives the first loss in the 8th cycle with queues of
       4, as stated.
     - ``ras_burst`` run (7 cycles on both links, all 14 events shown; 40
       cycles, at least 7 events of each link shown, at most 4 after its
       last event is raised, and every event counted)

Protocol models
---------------

The retire credit link, the in-order verify per pair and recovery with log
replay are model-checked before their RTL, at the smallest size at which
requests collide: two pairs, two lanes and a slack of four rows. One model
covers the messages between both cores and the unit, and one follows the
verify pipeline cycle by cycle as it reads and later writes the per-pair
state. They check ownership, data, order and freedom from deadlock.

What the models find, what had to be decided to write them, and what they
leave out are recorded in "Protocol models", together with the testbench run
that repeats each counterexample. A finding there that changes the
architecture is reviewed in the same way and gets a row in this document.
