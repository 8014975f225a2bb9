Vidalia-RCU integration notes
=============================

Vidalia-RCU is placed between the two cores of a pair, with core A to its west
and core B to its east. It is one flat ASAP7 block, ``vidalia_rcu``, with
``LANES`` = 4 check lanes per direction and 28 SRAM macros. The block runs on
``clk`` at 714 ps (1.4 GHz), and its AHB-Lite slave runs on ``hclk``. Its
ports and protocol are specified in "Vidalia-RCU interface" and its design in
"Vidalia-RCU plan". The measured figures of the layout (size, timing, static
drop, scan chains and MBIST) are in the README, section "Targets and measured
results".

Views
-----

``make views`` writes the hand-off views of the final layout into
``build/views``. Each file is also a make target of its own, for example
``make build/views/vidalia_rcu_fast.lib``, and ``make signoff`` reads every one
of them back in fresh tool sessions afterwards (`Read-back`_). The views are
all written from one layout, so take them together: GDS, abstract, netlist,
both parasitics, both timing models, the three constraint files, the chain
file and the collar file. Generate scan patterns from the chain file of the
same layout.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - file
     - written by
     - content
   * - vidalia_rcu.gds
     - copy of the ``make gds`` layout
     - layout with the cell layouts merged in and the SRAM macros as empty
       cells under their own names
   * - vidalia_rcu.lef
     - flow/view_model.tcl
     - abstract with signal pins on M4 to M7, supply pins on M9 and
       obstructions
   * - vidalia_rcu_slow.lib, vidalia_rcu_fast.lib
     - flow/view_model.tcl, then flow/view_model_derate.py
     - timing models of the slow (SS) and fast (FF) corner, each with the
       block's derate on every arc (`Timing models and OCV`_)
   * - vidalia_rcu.v
     - flow/view_model.tcl
     - scan-inserted netlist of the final layout
   * - vidalia_rcu_slow.spef, vidalia_rcu_fast.spef
     - flow/spef.tcl
     - parasitics of the final layout at each corner
   * - vidalia_rcu_func.sdc, vidalia_rcu_shift.sdc, vidalia_rcu_mbist.sdc
     - flow/view_sdc.tcl
     - constraints of each mode, written from the final layout with the
       reference pins of the port budgets chosen on its parasitics
   * - vidalia_rcu.scan_chains
     - flow/view_scan_chains.py
     - the 24 scan chains in shift order
   * - vidalia_rcu.collars
     - flow/view_collars.tcl
     - collar gates, read paths and MBIST number of every macro
   * - pins/west.txt, pins/east.txt, pins/south.txt
     - copies of flow/pins
     - agreed pin order of each edge

Each timing model is written in a session that loads only its own corner's
cells, together with the parasitics of that corner. It is timed with the
functional constraints less ``set_driving_cell``, which would otherwise add
the port driver to every arc. The model writer applies the constraints'
derates to the setup and hold arcs but writes the clock-to-output and clock
tree arcs without them. The same session therefore measures every output's
arrival and each clock's latency with the derates and without them, and
flow/view_model_derate.py scales each of those arcs by its measured ratio; the
file's first comment says so. The model as written and the measured arrivals
stay in ``build/views/model_raw/``. What the models carry and leave out is
given under `Timing models and OCV`_.

The constraint files are written in a session that reads the final layout's
parasitics of both corners (``vidalia_rcu_slow.spef`` and
``vidalia_rcu_fast.spef``) before the constraints, so that each port budget
counts from the register nearest the mean clock arrival on those parasitics
(`Port timing`_). The writer, with two corners loaded, names the slow library
on every driving cell and repeats the macros' derates; flow/view_sdc.tcl takes
the library name off, so that one file serves both corners, and keeps each
derate line once.

The constraint files stand alone. Each creates both clocks, sources no other
file and names neither the constraints folder nor a path of an installed
tool. ``make views`` renames a file that breaks this to ``.rejected``. Each
file carries the clocks, uncertainties, derates, case analysis, port budgets,
drivers and loads of its mode. Read the constraints with ``vidalia_rcu.v``,
because the budgets name register clock pins of that netlist.

``make views`` ends with a completeness check (flow/view_check.py, also run
alone by ``make check-views``). It fails unless every port bit of the netlist
appears with its direction in both timing models, the abstract, both
parasitics and exactly one pin order, every output has a clock-to-output arc,
the fast model is faster than the slow one on every output, and the GDS is the
final layout with its 28 macros as empty cells. The scan chain and collar
scripts check their own files as they write them.

The targets below build everything they need from a clean checkout:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - target
     - builds
   * - ``make final``
     - every flow stage from synthesis to the final database with its DEF
       and netlist
   * - ``make gds``
     - the same and the GDS of the final layout
   * - ``make views``
     - the same, the parasitics of both corners, every view and the
       completeness check
   * - ``make signoff``
     - the same with the static drop, final timing and layout pictures, then
       the whole sign-off with the release bars, the project's own checks and
       the read-back of the views, which run whatever the sign-off's verdict
   * - ``make readback``
     - nothing: it reads the built views and, for its timing read, a whole
       sign-off run's reports (``READBACK_SIGNOFF``, default
       ``build/signoff/whole``)

Read-back
~~~~~~~~~

``make readback`` (scripts/readback/readback.py) reads the views the way an
integrator reads them, every tool in a fresh session of its own, reports its
progress session by session, and writes ``build/readback/summary.txt``. A
missing view, a line it cannot parse, a tool error or a session past its time
or memory limit fails the read. ``READBACK_ONLY`` picks reads.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - read
     - what passes
   * - timing
     - OpenSTA on ``vidalia_rcu.v`` with each corner's SPEF and each mode's
       written SDC (six sessions): worst setup and hold of every mode at SS and
       FF within 2% of the mode's clk period of the whole sign-off run's
       (``build/signoff/whole/timing/MODE/SS`` and ``FF``), no negative slack,
       and the same clocks, uncertainties, derates, case values, exception
       counts and port delay counts as the sign-off's effective constraints
   * - liberty
     - every port group's input setup, input hold, clock-to-output and minimum
       clock-to-output in each model against the netlist timed with that
       corner's SPEF and the func SDC, within 2% of the group's clock period
       (`Timing models and OCV`_), and every group inside its external budget
   * - lef
     - every pin of ``pins/*.txt`` on its edge and layer, in the file's order
   * - scan
     - the chain file's records agree with one another, and each chain's
       length equals what the scan shift simulation confirms on the same
       netlist
   * - gds
     - one top cell ``vidalia_rcu`` as large as the final layout's die, and 28
       placements of the three SRAM cells, which are empty

The release fault ``model_underated`` of the sign-off configuration divides
the slow model's clock-to-output arcs by the derate, as the writer gives them,
and the liberty read fails on it.

Scan chain definitions
~~~~~~~~~~~~~~~~~~~~~~

``vidalia_rcu.scan_chains`` holds one record a line, with fields separated by
one space and the first field naming the record.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - record
     - fields
     - content
   * - design
     - TOP
     - top module, ``vidalia_rcu``
   * - scan_enable
     - PORT VALUE
     - port that selects shift and its value in shift (``tst_scan_en 1``)
   * - test_mode
     - PORT VALUE
     - port held at VALUE for the whole scan test (``tst_mode 1``)
   * - shift_clock
     - PERIOD_PS EDGE PORT...
     - ports pulsed together as one shift clock, with its period and active
       edge (``10000 rise clk hclk``)
   * - chains
     - COUNT
     - number of chains, 24
   * - chain
     - CHAIN SCAN_IN SCAN_OUT LENGTH CELLS POLARITY
     - one chain, with LENGTH flops, CELLS flops and lockup latches, and its
       polarity from scan input to scan output (inverting or non-inverting)
   * - cell
     - CHAIN POSITION INSTANCE KIND MASTER CLOCK SCAN_PIN OUTPUT_PIN INVERTS
     - one flop or lockup latch (KIND), POSITION counted from 0 at the scan
       input, and INVERTS 1 where OUTPUT_PIN gives the complement of SCAN_PIN

The cell records of a chain follow its chain record in shift order. INSTANCE
is the flat instance name, which the netlist writes as an escaped identifier
where it holds dots or brackets.

Collar definitions
~~~~~~~~~~~~~~~~~~

``vidalia_rcu.collars`` uses the same form.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - record
     - fields
     - content
   * - macros
     - COUNT
     - number of macros, 28
   * - macro
     - NUMBER INSTANCE MASTER CONTROLLER ENGINE FAIL_REGISTER
     - one macro with its MBIST number (also its bit in the fail map), the
       controller ``u_mbist``, the March engine that drives its wrapper and
       the sticky fail flop of its comparator
   * - input
     - NUMBER PIN GATE GATE_CELL
     - one macro input other than the clock and the one collar gate that it
       passes, found back through buffers and inverters
   * - read
     - NUMBER PIN LOADS STEERED TAPS
     - one read-data pin, the functional inputs that it reaches through
       buffers and inverters (LOADS), those of them that ``tst_mbist_en`` or
       an MBIST register also drives (STEERED, always 0), and the comparator
       gates that it feeds (TAPS, separated by commas)

LOADS is 0 on the undo-log macros' read pins from bit 116 up. These bits lie
above the log entry, and only the comparator reads them.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 26 14 48

   * - clock
     - func and mbist modes
     - shift mode
     - at the boundary
   * - clk
     - 714 ps (1.4 GHz at SS)
     - 10 ns
     - cluster clock, with at most 380 ps of insertion delay and 60 ps of
       skew inside the block to match the cores' port flops
   * - hclk
     - 2.0 ns
     - 10 ns
     - AHB-Lite fabric clock, asynchronous to clk

The external delays below are the share of the period used outside the block.
They count from the mean arrival of the clock at the block's registers, not
from the clock pin. The written constraints express this with
``-reference_pin``. Every input and output delay is taken against the clock pin
of the register of ``vidalia_rcu.v`` whose arrival lies nearest that mean, one
register for each clock. The register is chosen on the final layout's
parasitics of both corners, as the one whose arrival lies nearest the mean at
both; the sign-off chooses its own at each corner on its own extraction. Read
back in run 25, each written SDC with the view SPEF gave the sign-off's worst
setup and hold in every mode at SS and FF within 13.4 ps, the largest gap on
the hclk-to-clk bound. Your clock tree must bring the cores' port flops to the same
arrival, or you take the difference from the budgets. In run 24 the mean
arrival of clk was 277.8 ps at SS and 183.9 ps at FF, and every port register
lay within 14.7 ps (SS) and 13.4 ps (FF) of it.

.. list-table::
   :header-rows: 1
   :widths: 48 12 40

   * - ports
     - clock
     - external delay, input and output
   * - retire, restore, verdict (``X_ret_``, ``X_rst_``, ``X_vrd_``)
     - clk
     - 285 ps
   * - undo log, replay (``X_log_``, ``X_rpl_``)
     - clk
     - 355 ps
   * - RAS error (``ras_``)
     - clk
     - 390 ps
   * - AHB-Lite (``ahb_``)
     - hclk
     - 1.0 ns
   * - test controls and scan (``tst_``, except ``tst_mbist_en`` and
       ``tst_mbist_start``)
     - clk
     - half the period, 357 ps
   * - ``tst_mbist_en``
     - 
     - none, changed only in a clk reset and held constant by case analysis
       in every mode
   * - ``rst_n``, ``tst_mbist_start``
     - clk
     - none, bounded to one period from the pin with no hold check
   * - ``hrst_n``
     - hclk
     - none, bounded to one period from the pin with no hold check

These budgets apply in the func and mbist modes, and the minimum delay is 0
on every port. In shift mode every port gets 30% of the 10 ns period. Setup
uncertainty is 25 ps and hold uncertainty 8 ps, and cell and net delays are
derated by 5%. The constraints take every input as driven by
BUFx2_ASAP7_75t_R, the clock inputs by BUFx4_ASAP7_75t_R, and every output as
loaded with 4 fF. Paths between clk and hclk are bounded to one clk period in
each direction with no hold check.

Timing models and OCV
~~~~~~~~~~~~~~~~~~~~~

Both timing models carry the block's on-chip variation, and neither carries
clock uncertainty:

- Every arc includes the block's derate: late (1.05) on maximum arcs, early
  (0.95) on minimum arcs, and the SRAM macros' 1.10 and 0.90 on paths through
  a macro. This holds for both models: the slow model's minimum arcs and the
  fast model's maximum arcs carry it too. The ratios on the clock-to-output
  and clock tree arcs are 1.05 and 0.95, since no output path passes through
  a macro.
- Derate only your own cells and nets at the top. If your constraints derate
  cell delays globally, set the block's cell back to 1.0, for example in
  OpenSTA ``set_timing_derate -cell_delay -early 1.0 [get_lib_cells
  vidalia_rcu_slow/vidalia_rcu]`` and the same with ``-late``, and likewise for
  ``vidalia_rcu_fast``.
- Clock uncertainty is in no arc. Apply your own with
  ``set_clock_uncertainty`` at the top; the block was signed off with 25 ps
  for setup and 8 ps for hold.

Read back in run 25 against ``vidalia_rcu.v`` timed with each corner's SPEF
and the written func SDC, every port group's input setup, input hold,
clock-to-output and minimum clock-to-output in both models agreed within
11.2 ps, where the tolerance is 2% of the period (14.3 ps on clk groups, 40 ps
on the AHB-Lite group). Both sides count from the clock's edge at the block's
pin, after the SDC's driving cell, which stands for your clock buffer. The
comparison is per group. At single ports the largest difference seen was
14.5 ps in run 25 (the slow model's clock-to-output of ``b_rst_data[124]``
below the netlist's).

The timing models also leave some of the constraints out:

- The model writer drops exceptions given with ``-through`` or ``-to``,
  among them the bounds of the clk and hclk crossing. The models are
  pessimistic there.
- 15 data inputs have no setup arc. ``ahb_htrans[0]`` and 11 bits of
  ``ahb_hwdata`` (10 to 15, 25 to 27, 30 and 31) are unread, as the sign-off
  configuration records in its list of unread inputs. ``tst_mode``,
  ``tst_scan_en`` and ``tst_mbist_en`` are static under case analysis.
- ``rst_n``, ``hrst_n`` and ``tst_mbist_start`` have a setup arc from their
  bound but no hold check, because they are asynchronous.

Pin orders
----------

The pin orders are agreed with both core teams. Each line of a pin-order file
names one port bit and its layer. A ``span`` line gives the stretch of the
edge over which the pins after it are spread evenly on their layer's tracks,
as two fractions of the core's height or width counted from its south-west
corner. The west and east files list their pins from north to south and the
south file from west to east. The two layers of an edge alternate, and
neighbouring pins do not share a track. The files are generated by
``flow/pins/order.tcl``. A change goes into the generator and must be agreed
with the core teams again.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 64

   * - edge
     - layers
     - pins
     - order
   * - west (core A)
     - M4, M6
     - 1,623
     - The retire link's thread, clear and credit pins, then slots 0 to 7,
       each with its valid, parity and record bits, fill 0.98 to 0.24 of the
       height. Verdict, restore, log and replay follow from 0.22 to 0.02.
   * - east (core B)
     - M4, M6
     - 1,623
     - the same order as the west edge
   * - south
     - M5, M7
     - 147
     - scan chains 0 to 11 (0.02 to 0.28), AHB-Lite (0.30 to 0.46), clocks,
       resets and test controls (0.47 to 0.53), RAS (0.54 to 0.60), scan
       chains 12 to 23 (0.72 to 0.98)

The orders of both core edges are unchanged from the eight-lane design.
Signals route up to M7 inside the block.

Outline and power
-----------------

The outline is the space that the core pair leaves for the block. It was
frozen at the RTL freeze of commit 12c65af ("Vidalia-RCU plan", section "RTL
freeze"), and the floorplan keeps it whatever the netlist. The die is
178.416 x 267.840 um (47,787 um2) and the core 174.096 x 261.360 um
(45,502 um2), inset 2.16 um from the west and east edges and 3.24 um from the
south and north edges.

The supply pins, VDD and VSS, are the block's M9 straps. They are 0.8 um wide
and run north to south across the core, with the two nets alternating and each
net repeating every 2.7 um. Connect the chip's grid to them. Below M9, straps
on M8 lie between the standard-cell rails and join M9, and the M1 and M2 rails
reach M9 through via stacks. A grid of M5 straps joins each macro's M4 supply
pins and rises to M8 on every strap over a checkpoint bank, every second strap
over a slack macro and every fourth over a log macro ("Vidalia-RCU plan",
section "Routing and power").

The static drop limit of 3% per rail is this block's share, and the core-pair
level keeps its own, because the drops of the levels add. The grid was
analysed with bumps on M9, 50 um apart on each rail and 25 um between the
rails, each feeding the straps under its 16 um pad, with the array centred on
the die. The sign-off of run 24 measured 2.36% on VDD and 2.37% on VSS
with every macro at or above its specified power. The flow's own analysis of
run 24 gave 1.80% and 1.95% at the specified macro power.

MBIST
-----

MBIST tests all 28 macros with March C- on a solid and a checkerboard
background, at speed on clk. ``tst_mbist_en`` may change only while the clk
domain is in reset, with ``rst_n`` low for at least two clk cycles before the
edge, because its edges are not timed. You run MBIST from the chip's test
port:

1. Hold ``rst_n`` low, raise ``tst_mbist_en``, and release ``rst_n``. Keep
   ``tst_mbist_en`` high. Every pair is then in effect disabled and every
   clear is asserted, while the AHB-Lite slave keeps working.
2. Raise ``tst_mbist_start``. It is asynchronous and passes a synchronizer on
   clk. Its rising edge starts MBIST and clears done and fail. A start that
   is already high when ``tst_mbist_en`` rises is not a start.
3. Wait for ``tst_mbist_done``. ``tst_mbist_fail`` is then valid, and both
   hold until the next start. A failure is also reported on ``ras_`` as one
   class 6 event.
4. Read the result registers over AHB-Lite to find the failing macros. The
   reset of step 5 clears them.
5. Hold ``rst_n`` low, lower ``tst_mbist_en``, and release ``rst_n``. The
   reset also clears CTRL, and MBIST leaves the macros and the checkpoint
   parity undefined, so enable the pairs again, and each starts at sequence
   0.

Do not raise ``tst_mbist_start`` again before done, because the outcome is
then undefined. A clk reset before done stops MBIST.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - offset
     - register
     - fields
   * - 0x40
     - MBIST_STATUS
     - [0] done, [1] fail, [2] running
   * - 0x44
     - MBIST_FAIL0
     - bit i is the fail bit of macro i, for macros 0 to 31
   * - 0x48
     - MBIST_FAIL1
     - bit i of [11:0] is the fail bit of macro 32+i

The register map is in "Vidalia-RCU interface", section "Registers". The
interface's figure mbist_cycles counts the cycles from the start to done and
must stay under 50,000 ("Vidalia-RCU interface", section "Throughput and
figures"). The bench and the gate-level simulation of run 24 measured
5,133 cycles.

The macro numbers are those of the eight-lane layout. They are listed with
their instances in "Vidalia-RCU interface", section "Test ports and MBIST",
and in the macro records of the collar file. At four lanes the numbers 8 to 15
and 24 to 31 have no macro. Their bits in MBIST_FAIL0 always read as zero and
never raise ``tst_mbist_fail``.

Every macro input other than the clock passes exactly one collar gate (an AO22
under the wrapper's ``u_collar`` instance), selected from ``tst_mbist_en``.
Read data goes to the functional register and to the MBIST comparator with no
gate between.

Scan
----

The netlist ``vidalia_rcu.v`` holds 24 scan chains, each from ``tst_si[k]`` to
``tst_so[k]``, of 1,114 to 1,115 flops. In run 24 chains 0 to 21 have 1,115
flops and chains 22 and 23 have 1,114. The RTL ties ``tst_so`` low.
Simulate scan and generate patterns on the netlist with the chain definition
file.

Hold ``tst_mode`` high for the whole scan test. It enables every clock gate
and bypasses the reset synchronizers. Raise ``tst_scan_en`` for shift and keep
``tst_mbist_en`` low. Shift at 100 MHz (10 ns) with clk and hclk driven
together from one shift clock, active on the rising edge.

Every scan flop is an SDFH cell, whose only output is QN. Each flop inverts
the shifted value, and a lockup latch does not. A chain with an even number of
flops is therefore non-inverting and one with an odd number inverting. The
chain record gives the polarity of each chain and each cell record its
inversion.

The hclk flops sit in the middle of one chain between two lockup latches, one
at each change of clock. Every chain therefore begins and ends on clk flops,
and every scan output keeps a clk budget. The latches are named
``scan_lockup_*`` and appear in the chain definition file as lockup cells.

Resets
------

``rst_n`` resets the clk domain and ``hrst_n`` the hclk domain. Both are
active low and asynchronous. Because ASAP7 has no scan flop with an
asynchronous reset, each reset passes a two-flop synchronizer on its own
clock, and the registers reset synchronously from it. A domain is in reset
from its synchronizer's output falling until it rises, two clock edges after
the pin. Hold a reset low for at least four cycles of its clock with the clock
running. Either reset can be asserted alone, and "Vidalia-RCU interface",
section "Resets", gives what each does.

The AHB-Lite address-phase register has no reset. The bus must therefore
hold HREADY high for at least one hclk edge while ``hrst_n`` is low
("Vidalia-RCU interface", section "AHB-Lite slave").

In a scan test ``tst_mode`` bypasses each synchronizer through one AO22. The
reset pin then drives its domain's reset directly, and the tester controls
it. In functional use and in MBIST, ``tst_mode`` is low.

Rules for the cores
-------------------

Both cores must keep the rules in "Vidalia-RCU interface", section "Rules for
the cores". Rule 2 is repeated here, because the credits do not enforce it:

   A group holds at most ``LANES`` records, four in this design, whatever
   number of credits the thread holds.

The unit returns up to eight leading credits in one cycle, for example while
a region comes back after a clear, so a thread often holds more credits than
a group may carry. A longer group is a protocol error, on which the pair
recovers, or stops if it is in its start phase. The rule is agreed with both
core teams together with the pin orders.

The unit's figures assume that a core sends a record in the cycle after its
credit at the earliest, and the cores' retire windows assume the verdict on
the pins 6 cycles after the trailing group.

Estimates
---------

Some views rest on estimates of the kit:

- The kit gives the SRAM macros one typical timing view, which both timing
  models use at their own corner. Macro arcs in the slow and fast models are
  therefore estimates. The constraints and the sign-off derate macro cell
  delays by 10%, twice the derate of the other cells.
- The kit has no layout for the macros. The GDS holds them as empty cells
  under their own names (fakeregfile_128x64, fakeregfile_64x64,
  fakeram_256x128), and you merge the memory layouts in their place.
- The timing models interpolate the block's timing at the slews and loads of
  their tables, and their arcs agree with the netlist per port group, not at
  every port (`Timing models and OCV`_). In run 25 they differed by at most
  11.2 ps for a group (RAS clock-to-output at SS) and 14.5 ps at one port
  (the slow model's clock-to-output of ``b_rst_data[124]``, the optimistic
  side). Where
  a path at the top keeps less margin than that, time it with the netlist,
  SPEF and SDC.
- The regfiles draw about 7.7 mW each by their Liberty views, well above the
  specification's 2.0 mW, and the sign-off drop analysis takes that figure.
  The drop figures also hold only for the bump array under
  `Outline and power`_.
