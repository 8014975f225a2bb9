Release candidate, run 15
=========================

Run: ``make gds ir final-timing final-picture views``, 8 threads, RTL of
commit fd7833a and flow of commit 119c4dc (run record "Reset bypass, grid vias
and a faster tree"); the final files were copied to build/run15/flow. The
sign-off command then ran on that folder group by group, each with
``-D flow=build/run15/flow --record`` and its own ``--out``: timing (-j 4),
layout (-j 3), decks (-j 3), crossings, gatesim (-j 2), then size, equiv and
structure, the RTL checks (lock, design, bench, coverage, mutants) and the rtl
check. Their figures are in runs/signoff.csv.

.. code-block:: text

   build/signoff/run15_timing
   PASS  electrical   19 of 19 items passed, 4724 s
   PASS  parasitics   3 of 3 items passed, 4730 s
   PASS  corners      14 of 14 items passed, 4748 s
   PASS  slack        54 of 54 items passed, 4749 s
   clocks, sdc, constrained, exceptions: not finished; each mode's port-by-port audit
   (timing/MODE/SS/audit.tsv) was stopped by the three-hour time-out of patience = 3
   (func and shift at 23:16, in their second sweep over the 3,373 ports)

   build/signoff/run15_early_final (signoff run --early build/run15/flow/6_final.def, -j 2,
   commit 0276c45: the final layout with ideal clocks and no parasitics)
   PASS  placement    2 of 2 items passed, 143 s
   PASS  exceptions   3 of 3 items passed, 2700 s
   PASS  constrained  26 of 26 items passed, 2704 s
         note: timed by set_max_delay alone, with no port budget: hrst_n, rst_n, tst_mbist_start
   PASS  sdc          30 of 30 items passed, 2712 s
   figures: timed_endpoints=2.7763e+05 exceptions=17 excepted_endpoints=6450 max_delays_ns=12.714

   CI's build of commit cc61abb, placed design, signoff run --early
   PASS  placement    2 of 2 items passed, 47 s
   PASS  exceptions   3 of 3 items passed, 565 s
   PASS  constrained  26 of 26 items passed, 568 s
   PASS  sdc          30 of 30 items passed, 578 s

   worst slack from the sign-off reports (timing/MODE/CORNER/setup.rpt, hold.rpt), in ns
   func  SS setup 0.0032 hold 0.0196    FF setup 0.1369 hold 0.0067
   mbist SS setup 0.0032 hold 0.0196    FF setup 0.1369 hold 0.0067
   shift SS setup 4.8697 hold 0.0196    FF setup 4.9196 hold 0.0067

   build/signoff/run15_layout
   PASS  placement    4 of 4 items passed, 375 s
   PASS  grid         7 of 7 items passed, 486 s
   PASS  macros       15 of 15 items passed, 715 s
   PASS  power        4 of 4 items passed, 2868 s
   OPEN  ir           0 of 2 items passed, 3967 s
     fail drop/VDD: 5.2234 % (at most 3), 36.6 mV at u_slack_ab.g_lane[0].u_sram_hi.u_macro (63.85, 302.064)
     fail drop/VSS: 4.6153 % (at most 3), 32.3 mV at u_slack_ba.g_lane[4].u_sram_lo.u_macro (134.806, 228.24)
   PASS  routing      6 of 6 items passed, 6112 s
   figures: die_area_um2=69984 core_area_um2=67213 cell_area_um2=28956 wire_length_um=1.7483e+06 power_mw=509.07

   build/signoff/run15_decks
   PASS  lvs          7 of 7 items passed, 792 s
   FAIL  drc          3 of 4 items passed, 4017 s
     fail pending/*: nothing fails under the pending row vidalia_rcu:drc: remove the row
     note: the deck ran on 146 of the die's 726 windows; --seed draws others
     note: 339864 markers lie in 17 rules that stock blocks break too, and are not judged

   build/signoff/run15_drc_seed2 (--seed 2, another draw of windows)
   PASS  drc          3 of 3 items passed, 2371 s
     note: the deck ran on 146 of the die's 726 windows; --seed draws others

   build/signoff/run15_drc_seed3 (--seed 3)
   PASS  drc          3 of 3 items passed, 2022 s

   build/signoff/run15_drc_seed4 and run15_drc_seed5 (--seed 4 and --seed 5, -j 4 each,
   side by side, 2026-12-22, commit 36b246b)
   PASS  drc          3 of 3 items passed, 3130 s    (seed 4)
   PASS  drc          3 of 3 items passed, 3155 s    (seed 5)
     note: the deck ran on 146 of the die's 726 windows; --seed draws others

   build/signoff/run15_crossings
   FAIL  crossings    10 of 11 items passed, 771 s
     fail pending/*: nothing fails under the pending row vidalia_rcu:crossings: remove the row

   build/signoff/run15_gatesim
   PASS  gatesim      24 of 24 items passed, 1949 s

   build/signoff/run15_logic
   PASS  size         2 of 2 items passed, 86 s
   PASS  structure    7 of 7 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 634 s
   figures: synth_cells=1.3645e+05

   build/signoff/run15_function
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  bench        16 of 16 items passed, 292 s
   PASS  coverage     3 of 3 items passed, 317 s
   PASS  mutants      2 of 2 items passed, 915 s

   build/signoff/run15_project
   PASS  design       14 of 14 items passed, 93 s
   PASS  bench        16 of 16 items passed, 227 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   rebuilt, levels, faults (nothing of theirs is listed), record (figures written, not compared)

   build/signoff/run15_rtl (alone on the machine)
   FAIL  rtl          7 of 8 items passed, 2955 s
     fail pending/*: nothing fails under the pending row vidalia_rcu:rtl: remove the row
     note: compared only with tst_scan_en = 0, tst_mode = 0
     note: not a full proof: 8 of 137042 compare points rest on 20000 random cycles (u_checkpoint.g_queue[0].u_queue.shared_free_q[0][3], ...)

Against run 12, setup at SS fell from +15.6 to +3.2 ps and hold at FF rose
from +6.5 to +6.7 ps. The worst setup path now runs from the retire port
``b_ret_rec[978]``, whose 285 ps budget counts from the registers' mean
clock arrival, through the parity tree to ``u_ingest_b.parity_error_q[7]``; the clock tree's insertion fell from 372.8 to 351.1 ps
and its skew from 58.8 to 50.1 ps at SS (own check on the sign-off
parasitics, ``make clock-tree``). The DRC and crossings rows of run 12 are
closed: the decks find no judged marker and every crossing passes, so each
check failed only to ask for its open row to go, and the rows were removed.
The rtl check, run with no other group beside it, read the RTL this time
(its reader had been stopped by the kernel at 17.5 to 22 GB in run 12 while
other groups ran) and proves the final netlist equal to the RTL in func,
except 8 compare points, bit 3 of the checkpoint queues' shared free counts,
which rest on 20,000 random cycles; its open row was removed. The drop is unchanged (5.22% and 4.62%, run 12: 5.21% and 4.60%), since
neither the grid's straps nor the power changed.

=================================  ================  ================
figure                             run 12            run 15
=================================  ================  ================
setup WNS at SS (sign-off)         +15.6 ps          +3.2 ps
hold WNS at FF (sign-off)          +6.5 ps           +6.7 ps
insertion at SS, skew at SS        372.8, 58.8 ps    351.1, 50.1 ps
insertion at FF, skew at FF        233.7, 42.5 ps    232.2, 33.2 ps
DRC markers judged                 48,110            0
unlisted crossings (func)          1,479             0
static drop, VDD and VSS           5.21, 4.60%       5.22, 4.62%
SLVT share                         9.58%             15.89%
cells after synthesis              136,838           136,446
power (sign-off)                   508.6 mW          509.07 mW
coverage, lines and branches       99.28, 98.29%     99.28, 98.49%
=================================  ================  ================

The own checks of run 15 (``make checks`` with ``FLOW_DIR=build/run15/flow``
and the sign-off SPEF of run15_timing) all pass: four-state (27 of 27
outputs known), scan shift (24 chains), collar depth (44 macros), SLVT share,
clock tree, pins and floorplan.

Review findings R9 and R10
--------------------------

"Vidalia-RCU design review" names R9 and R10 to be judged on this run.

- R9 (channel width and area): the floorplan check (commit cfceb07, run on
  build/run15/flow/4_place.def) reads a placed utilization of 0.6450 and the
  six slack pin channels at 0.551 to 0.594 of their row area (plan: about
  55%; bar 0.65). On the final DEF, after the tree, hold buffers and repair,
  they hold 0.591 to 0.687, and the check fails there as it should on a
  design denser than its bar.
- R10 (verdict stage): read from the sign-off timing's facts
  (build/signoff/run15_timing/timing/func/SS/sta.tsv), the worst setup slack
  at SS into a verdict register is +72.5 ps
  (``u_verdict_ab.verified[2][0]`` from ``u_compare_ab.pair_4[1]``), out of
  the verdict ports +96.9 ps (``a_vrd_seq[11]``), and from the verdict
  registers into recovery +59.1 ps (``u_recovery.pair_restart_seq[41]``);
  the workload run's verdict_latency is 6 cycles (run15_function).

Timing audit on the final layout
--------------------------------

Run: ``signoff run signoff/vidalia_rcu.toml -D flow=build/run15/flow -j 6
--record --only clocks,sdc,constrained,exceptions --out
build/signoff/run15_audit``, commit 0276c45 (patience 6), started on 2026-12-22 at 00:22.
The nine timed sessions (three modes at SS, TT and FF) took until 01:39, two
at a time. The audits of func and shift then started together, and mbist
waits for one of them. Each traces the 3,373 ports one at a time, before and
after the exceptions: func had traced 507 ports by 02:16 and 1,792 by 02:55
(about 2,000 an hour once past the first ports), so each audit takes about
3.5 h and the mbist audit cannot end before the session does. At 05:03 func
had traced all 3,373 ports before the exceptions and 1,799 after them, shift
3,373 and 1,895, and mbist had not started; the run was then stopped. The command
reserves 60 times the database (379 MB) for itself and 22 times for each
session, which on this machine lets two sessions run at once. The four checks
stay open in ``signoff/pending`` with rows starting with ``tool:``.

Standing in for them on the same layout:

.. code-block:: text

   build/signoff/run15_early_final (signoff run --early on 6_final.def, see above)
   PASS  exceptions 3 of 3, constrained 26 of 26, sdc 30 of 30

   make clock-tree on build/run15/flow/6_final.def with run15_timing's SPEF (commit 4834f2a)
   PASS clocked: 0 of 43489 register clock pins reached by no clock           (each corner)
   PASS port_skew_slow_clk: 14.5 ps from the mean 323.3 ps at u_ingest_b.rec_q[99]$_DFF_P_/CLK (308.8 ps); 0 of 3314 port registers over 35.7 ps
   PASS port_skew_slow_hclk: 0.7 ps from the mean 68.1 ps at u_ahb.ahb_hrdata[27]$_DFFE_PP_/CLK (68.8 ps); 0 of 64 port registers over 100.0 ps
   PASS port_skew_typical_clk: 12.0 ps from the mean 252.2 ps at u_ingest_b.rec_q[533]$_DFF_P_/CLK (240.2 ps); 0 of 3314 port registers over 35.7 ps
   PASS port_skew_typical_hclk: 0.8 ps from the mean 52.2 ps at u_ahb.ahb_hrdata[24]$_DFFE_PP_/CLK (51.4 ps); 0 of 64 port registers over 100.0 ps
   PASS clock_slew_typical: 33.1 ps at u_compare_ab.g_lane[2].read_compare[21]$_DFF_P_/CLK; 0 of 43445 clock pins over 60 ps
   PASS port_skew_fast_clk: 11.1 ps from the mean 214.7 ps at u_ingest_b.rec_q[533]$_DFF_P_/CLK (203.6 ps); 0 of 3314 port registers over 35.7 ps
   PASS port_skew_fast_hclk: 1.0 ps from the mean 44.1 ps at u_ahb.ahb_hrdata[24]$_DFFE_PP_/CLK (43.1 ps); 0 of 64 port registers over 100.0 ps
   PASS insertion_delay_slow: 351.1 ps (limit 380)    PASS skew_slow: 50.1 ps (limit 60)
   PASS insertion_delay_fast: 232.2 ps (limit 380)    PASS skew_fast: 33.2 ps (limit 60)

The own check finds the same 3,378 pins on port paths as the command's early
audit lists (port_register rows of run15_early_final's func audit).
