Release 1.2 layout, run 21
==========================

Run 21 lays out release 1.2 from synthesis: the release 1.1 function (the
ERR_COUNT clear, applied to ``rtl/`` from ``eco/release_1_1.patch``) and the
mends of four RTL faults, with the constraints and the routing repair changed
as below. It replaces the ECO on release 1.0.1's database, so ``eco/`` stays in
the tree but leaves the build and CI (its scripts run at commit 80309f7).
Flow: ``make FLOW_DIR=build/run21/flow final final-timing gds ir views``, 8
threads. The whole sign-off ran once on this layout with ``--record``
(build/signoff/run21_whole).

The RTL mends
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - fault
     - cause
     - mend
   * - a plain mismatch in the start phase gave class 1, then class 5
       (ERR_COUNT 0x0001_0001)
     - ``rcu_verdict`` reported class 1 for every mismatch of a live pair
     - the verdict leaves out class 1 when the pair is in its start phase
       and r is below 64, the sequencer's own test; the sequencer reports
       class 5 also when a disable takes the pair at the same edge
   * - ``a_drained_first`` failed on a disable in the cycle after drained
     - the idle sequencer read ``state`` and ``drained_seen`` from before
       the edge at which the pair left recovery
     - a pair is pending only while its next state is recovery; the replay
       start (QUEUE) and the restore start (REPLAY) check the same
   * - replay address and data changed while valid was low after an abort
     - the port registers loaded on ``send`` in the abort cycle
     - they load only with a write that goes out; a write already offered
       stays valid until it is taken, so valid never falls without a
       transfer
   * - a burst of RAS events overflowed a queue of 4, and dropped events
       were not counted
     - one event leaves a cycle and each source queues 4; ERR_COUNT counted
       from ``ras_valid``
     - queues of 8, and ERR_COUNT adds the dropped events of each half a
       cycle later with a 16-bit saturating add (up to 9 a cycle); two
       sources firing every cycle lose nothing for 15 cycles (7 before)

Each fault has a bench run that failed on release 1.1's RTL and passes on
release 1.2's: start_mismatch (class 1 at cycle n+8), abandon_drained
(``a_drained_first`` at rcu_recovery.sv:491), abandon_replay (replay word
changed while ``X_rpl_valid`` was low) and ras_burst (``a_no_overflow``;
with the assertion off, ERR_COUNT 18 against 22). Two release faults plant
the mends' reverse: ``ras_drop_uncounted`` fails ras_burst (ERR_COUNT 0x4d
against 0x66) and ``replay_loaded_on_abort`` fails abandon_replay.

``tst_mbist_en`` now changes only in a clk reset, so it keeps its case
analysis in every mode and loses its clk budget. An early sign-off run with
the new constraints on the previous placed design passed sdc 30 of 30,
constrained 26 of 26 and exceptions 3 of 3. A timing report of this layout's
final database with the case analysis removed gives the pin's net 1,180.6 ps
at SS to its farthest load (``u_slack_ab.g_lane[3].u_sram_lo`` data input
through its collar), which the 8 clk cycles that the interface asks before
``rst_n`` rises cover.

Routing repair
--------------

The first layout of the mended RTL (run 21a) left the routed stage negative
in the MBIST mode. After repair at global route:

.. code-block:: text

   timing: 6_repaired mbist slow setup wns -26.1 tns -308.6, hold wns 20.7 tns 0.0
   timing: 6_route_extracted mbist slow setup wns -24.5 tns -236.3, hold wns 21.2 tns 0.0
   [INFO RSZ-0051] Resized 19335 instances: 4458 up, 0 up match, 1901 down, 12976 VT

The worst path ran from ``u_recovery.pair_restart_seq[24]`` to
``u_verdict_ab.verified[2][11]``, a functional path that ``tst_mbist_en`` = 1
slows. The MBIST pass had repaired it to +26.8 ps, and the functional pass,
which sizes every cell for its own mode, gave it back by sizing cells down
and swapping Vt. ``flow/route.tcl`` now runs the functional pass with
``-skip_size_down -skip_vt_swap`` and both passes with a 10 ps setup margin.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - slack (ps), flow extraction
     - run 21a
     - run 21b
     - run 21
   * - routed, setup at SS, func / mbist
     - +18.7 / -24.5
     - +27.7 / +25.5
     - +9.9 / +9.9
   * - routed, hold at FF
     - +7.7
     - +7.2
     - +4.8
   * - final, setup at SS
     - +9.7
     - +20.6
     - +12.4
   * - final, hold at FF
     - +7.7
     - +7.7
     - +7.0

Run 21 is run 21b's flow on the last RTL mend (an offered replay write kept
until it is taken). Synthesis gave 91,996 cells with 27,248 registers
(release 1.0.1's RTL: 89,987 and 26,675 at the same settings), the floorplan
utilization 0.6284, 24 scan chains of 1,135 and 1,136 flops, and the router
0 violations at both routed stages. The flow gate passes 10 of 10 items on
6_route and 10 of 10 on 6_final.

Whole sign-off
--------------

``signoff run signoff/vidalia_rcu.toml -j 8 -D flow=build/run21/flow --record
--out build/signoff/run21_whole`` on commit 3417782 (RTL) with the bench of
that commit, 2026-12-23 23:41 to 2026-12-24 01:42:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 1260 s
   PASS  clocks       24 of 24 items passed, 6443 s
   PASS  sdc          30 of 30 items passed, 6447 s
   PASS  routing      6 of 6 items passed, 6892 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vidalia_rcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS: 0.016421 ns, b_ret_rec[372] to u_ingest_b.parity_error_q[2]$_DFF_P_/D
   hold/func/FF:  0.004636 ns, b_ret_rec[183] to u_ingest_b.rec_q[183]$_DFF_P_/D
   drop/VDD: 2.366 %, drop/VSS: 2.3696 % (at most 3)
   cells: 91592 cells (at most 1.275e+05), buffers and ties aside; 85000 planned
   mutants: 29 of 30, 17 of 20; coverage 99.486 % of lines, 98.943 % of branches

The row ``vidalia_rcu`` of ``runs/signoff.csv`` holds this run's 18 figures.
The bench of this run was release 1.1's with the mends; the bench runs for
the four faults came after it. On the final bench (build/signoff/run21_newtb,
commit 7213ea0, run 21's layout) bench 16 of 16, gatesim 24 of 24, coverage
99.87% and 99.58%, mutants 29 of 30 and 18 of 20 (survivors 30, 94 and 95,
argued in tb/README.rst; mutant 104 in the verdict's start-phase term is
caught by start_mismatch).

Own checks on this layout with the run's SS parasitics (``make -k checks``):
four-state 27 outputs known; scan shift 24 chains of 1,135 and 1,136 flops;
collars 28 of 28; SLVT 11.49% of 120,991 cells; clock tree 299.8 ps insertion
and 52.0 ps skew at SS, 191.5 and 29.6 ps at FF; pins 3,393 in order; the
floorplan check failed one item, the starting utilization of 0.6280 in the
frozen die (target 0.62 within 0.005), channels 0.577 to 0.607.

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1 (run 20)
     - run 21
   * - setup slack at SS (sign-off)
     - +16.7 ps
     - +16.4 ps
   * - hold slack at FF (sign-off)
     - +7.1 ps
     - +4.6 ps
   * - static drop, VDD and VSS
     - 2.35% and 2.37%
     - 2.37% and 2.37%
   * - power on the workload
     - 283.26 mW
     - 286.38 mW
   * - cells after synthesis (size check)
     - 89,973
     - 91,736 (91,592 without buffers and ties)
   * - cells of the final layout, SLVT share
     - 118,306, 7.94%
     - 120,991, 11.49%
   * - cell area (sign-off)
     - 18,562 um2
     - 19,060 um2
   * - wire length
     - 1,231,700 um
     - 1,258,654 um
   * - starting utilization
     - 0.6201 (release 1.0.1's netlist)
     - 0.6280
   * - scan chains
     - 1,111 and 1,112 flops
     - 1,135 and 1,136 flops
   * - timed and excepted endpoints
     - 171,654 and 5,226
     - 175,078 and 5,278

Not checked here: the release faults (run only with ``--release``, in the
release run) and the views' read-back.
