Four lanes and a whole sign-off, run 16
=======================================

Why the RTL freeze was reopened
-------------------------------

At ``LANES`` = 8, run 15 had 136,446 synthesized cells, and its whole
sign-off needed about 12 hours (run record "Whole sign-off and memory" and the
run15_audit figures in "Release candidate, run 15"). The requirements give the
sign-off command a capacity of about 110,000 synthesized cells in one level on
ASAP7 and let the sizing parameter go below its range where trial synthesis
gives more. Run 01's trial at four lanes gave 75,044 cells with registers free
to merge, the setting nearest the estimated 85,000. Commit 825902c sets
``LANES`` = 4 in the RTL, the testbench and the model.

Synthesis at four lanes
-----------------------

``make synth`` on commit 825902c, 8 threads:

.. code-block:: text

   Note: [FLOW-040] 89987 cells, 26675 of them registers, area 26028.5; the clock of 714 ps
   is missed by 12 ps, by an estimate of the layout

With registers free to merge (build/synth_free, same commit): 86,399 cells,
25,215 registers. The sign-off size check of run16_whole counts 89,959. The
planned size in "Vidalia-RCU plan", section Area, follows these counts.

Floorplan, grid and ECO
-----------------------

Commit 21c67e2 (floorplan) and 2bf1109 (grid, ECO, views). From the
scan-inserted netlist at 62% starting utilization and 1.5:1:

.. code-block:: text

   floorplan: core 174.096 x 261.360 um, die 178.416 x 267.840 um, utilization 0.6201
   floorplan: 4 lanes, 16 slack, 8 checkpoint and 4 log macros
   check: channels 0.579 to 0.592 (at most 0.65)        (make check-floorplan, run 16)

Each direction's 8 slack macros stand in two columns of four, lane l in row
l; the log macros are in the edge strips and the checkpoint row along the
south. The macros are counted from the netlist.

Grid: a via stack on every M8 strap over the slack macros gave 62 M6 shorts
at detailed route, where the stacks took the retire buses' tracks. A stack
on every second strap over the two-port slack macros (every fourth over the
log macros, every one over the checkpoint macros) routed with no violation;
global routing left 4,807 gcell edges over the adjusted capacity, all with
free tracks.

ECO: without a margin the routed layout kept +0.7 ps of setup at SS; the ECO
stage's ``repair_timing -setup -setup_margin 10`` took it to +9.4 ps in the
flow's own report (2,815 cells new or resized, 5 clock leaf delay buffers).

Run 16 on this machine
----------------------

``make gds ir final-timing final-picture FLOW_DIR=build/flow``, 8 threads,
RTL 12c65af, flow 2bf1109, in 8 minutes; copied to build/run16/flow.

.. code-block:: text

   timing: 6_final func slow setup wns 9.4 tns 0.0, hold wns 16.9 tns 0.0
   timing: 6_final func fast setup wns 154.8 tns 0.0, hold wns 7.2 tns 0.0
   timing: 6_final mbist slow setup wns 9.4 tns 0.0, hold wns 16.9 tns 0.0
   [INFO ANT-0002] Found 0 net violations.
   ir (flow's own analysis, macros at the specified power): VDD 1.57 %, VSS 2.37 %

Whole sign-off, run16_whole
---------------------------

``signoff run signoff/vidalia_rcu.toml -j 8 -D flow=build/run16/flow --record
--out build/signoff/run16_whole``, started 11:37, ended 13:15 (98 minutes),
with the bench of commit 3b799b5. The port audits that did not end in a
session at eight lanes took 5,505 s here for all three modes. Excerpt:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 107 s
   PASS  crossings    10 of 10 items passed, 194 s
   PASS  coverage     3 of 3 items passed, 241 s
   PASS  equiv        6 of 6 items passed, 453 s
   PASS  lvs          7 of 7 items passed, 548 s
   PASS  gatesim      24 of 24 items passed, 899 s
   PASS  drc          3 of 3 items passed, 1082 s
   PASS  rtl          7 of 7 items passed, 1062 s
   PASS  electrical   19 of 19 items passed, 1226 s
   PASS  mutants      2 of 2 items passed, 1226 s
   PASS  slack        54 of 54 items passed, 1231 s
   PASS  ir           2 of 2 items passed, 1342 s
   PASS  exceptions   3 of 3 items passed, 5505 s
   PASS  constrained  26 of 26 items passed, 5505 s
   PASS  clocks       24 of 24 items passed, 5506 s
   PASS  sdc          30 of 30 items passed, 5509 s
   PASS  routing      6 of 6 items passed, 5884 s
   figures: ... synth_cells=89959 die_area_um2=47787 core_area_um2=45502 cell_area_um2=18557
   wire_length_um=1.2312e+06 power_mw=283.26 period_ns=0.714 setup_slack_ns=0.015935
   hold_slack_ns=0.007066 ...
   SIGNOFF PASS vidalia_rcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drc check ran in the same call: ``PASS  drc  3 of 3 items passed, 1082 s``.
The four pending rows starting with ``tool:`` (clocks,
sdc, constrained, exceptions) were removed after this run, since it
completed their checks.

Worst paths: setup at SS +15.9 ps, from ``u_ahb.reg_addr[2]`` to
``u_regs.cfg_log_base[16]`` (func, timing/func/SS/setup.rpt), the register
file's address decode; hold at FF +7.1 ps, from ``u_mbist.start_previous``
to ``u_undo_log_ba.bucket_count[3][3][7]``. The block hands over 15.9 ps of
setup and 7.1 ps of hold.

Static drop (ir/VDD.log, ir/VSS.log): 2.35% on VDD and 2.37% on VSS, at most
3%. Macro power from power/instances.tsv against the specified figure:

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - sign-off power (mW)
     - specified (mW)
   * - fakeregfile_128x64 (slack)
     - 16
     - 7.68 to 7.75
     - 2.0
   * - fakeregfile_64x64 (checkpoint)
     - 8
     - 7.67
     - 2.0
   * - fakeram_256x128 (undo log)
     - 4
     - 3.90
     - 3.5

No macro falls below its specified figure.

Own checks on build/run16/flow (make targets, 4 threads)
--------------------------------------------------------

.. code-block:: text

   equiv: PASS in 20 s                               (6_final.v against the RTL)
   PASS scan_shift: 24 chains shift with their lengths and inversions on build/run16/flow/6_final.v
   PASS scan_balance: chains of 1111 to 1112 flops (within 5%)
   PASS slvt_share: 7.94% of 118252 cells are SLVT (limit 28%)
   PASS collar_depth: 0 of 28 macros miss
   PASS channel_density: 4 slack pin channels at 0.579 to 0.592 (at most 0.65)
   PASS fourstate: 27 outputs known after reset
   PASS pins, routing_layers (make pins, make check-floorplan)

``make clock-tree`` with build/signoff/run16_whole/parasitics/SS.spef
(the TT pass was stopped by a 10-minute time-out and not rerun):

.. code-block:: text

   PASS clocked: 0 of 26705 register clock pins reached by no clock
   PASS port_skew_slow_clk: 13.8 ps from the mean 271.2 ps ...; 0 of 3316 port registers over 35.7 ps
   PASS insertion_delay_slow: 297.4 ps (limit 380)
   PASS skew_slow: 47.1 ps, latest less earliest (limit 60)
   PASS port_skew_fast_clk: 10.7 ps from the mean 178.2 ps ...; 0 of 3316 port registers over 35.7 ps
   PASS insertion_delay_fast: 195.7 ps (limit 380)
   PASS skew_fast: 31.9 ps, latest less earliest (limit 60)
