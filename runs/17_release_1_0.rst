Release 1.0, run 17
===================

Run 17 is the release run: ``make signoff`` in a fresh clone of main at commit
f680249, in its own folder, with ``build/`` an empty link to a folder under
/var/cache. It built every stage from synthesis, the GDS and the hand-off
views, ran the whole sign-off with the release bars (``--release``, no
``--record``, so the record check compared the rebuilt design with
``runs/signoff.csv``) and then the own checks on that run's parasitics.

.. code-block:: text

   git clone main release_1.0 && cd release_1.0 && ln -s /var/cache/.../build build
   make signoff          (commit f680249, 8 threads, sign-off -j 8)
   started 2026-12-22 15:34:14, ended 17:38:53 (2 h 05 min)
   flow, GDS, drop, pictures and views 15:34 to 15:39; sign-off 15:39:50 to 17:33:14; own checks to 17:38
   SIGNOFF PASS vidalia_rcu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff: sign-off and own checks passed

What changed since run 16
-------------------------

The design and the flow settings did not change. The floorplan takes the die
and core as the frozen outline of the RTL freeze and reads the macro sizes
from their LEF masters (commit d8874e6). From the same netlist it wrote a
``2_floorplan.def`` byte for byte equal to the one of the previous script
(md5 873d3e0f, in the working build and in the release build). The flow's
final timing equals run 16's:

.. code-block:: text

   timing: 6_final func slow setup wns 9.4 tns 0.0, hold wns 16.9 tns 0.0
   timing: 6_final func fast setup wns 154.8 tns 0.0, hold wns 7.2 tns 0.0

New in ``make signoff``: the whole run takes ``--release``, the views are
built first (chain and collar definition files, a stand-alone check of the
written SDC, a completeness check), the own checks run on the whole run's
parasitics whatever its verdict, the clock tree check runs at SS and FF
only, and seven ``[[fault]]`` entries with ``release = true`` damage a copy
of a built file (or patch the RTL) for each own check.

Sign-off groups
---------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  placement    4 of 4 items passed, 60 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  design       14 of 14 items passed, 103 s
   PASS  bench        16 of 16 items passed, 130 s
   PASS  coverage     3 of 3 items passed, 166 s
   PASS  crossings    10 of 10 items passed, 199 s
   PASS  equiv        6 of 6 items passed, 340 s
   PASS  grid         7 of 7 items passed, 688 s
   PASS  lvs          7 of 7 items passed, 893 s
   PASS  gatesim      24 of 24 items passed, 1051 s
   PASS  macros       15 of 15 items passed, 1113 s
   PASS  rtl          7 of 7 items passed, 1157 s
   PASS  drc          3 of 3 items passed, 1199 s
   PASS  parasitics   3 of 3 items passed, 1221 s
   PASS  electrical   19 of 19 items passed, 1222 s
   PASS  power        4 of 4 items passed, 1228 s
   PASS  slack        54 of 54 items passed, 1230 s
   PASS  corners      14 of 14 items passed, 1230 s
   PASS  mutants      2 of 2 items passed, 1371 s
   PASS  ir           2 of 2 items passed, 1462 s
   PASS  exceptions   3 of 3 items passed, 5990 s
   PASS  clocks       24 of 24 items passed, 5992 s
   PASS  constrained  26 of 26 items passed, 5993 s
   PASS  sdc          30 of 30 items passed, 5997 s
   PASS  routing      6 of 6 items passed, 6513 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       7 of 7 items passed, 290 s
   PASS  record       20 of 20 items passed, 0 s

Goals: ``die_area_um2`` 47787 (at most 47787), verify and checkpoint rate 4,
verdict latency 6, MBIST 5,133 cycles. The size check reads ``89805 cells
(at most 2.55e+05), buffers and ties aside; 170000 planned``. Every release
fault was caught:

.. code-block:: text

   ras_fatal_reset      'FAIL fourstate: 1 outputs unknown after reset: ras_fatal'
   scan_chain_cut       'FAIL scan_shift: 1 of 24 chains failed'
   macro_turned         'FAIL macro_orientation: 1 misplaced'
   rvt_to_slvt          'FAIL slvt_share: 100.00% of'
   collar_gate_doubled  'FAIL collar_depth: 1 of 28 macros miss'
   pin_on_m8            'FAIL pin_shape_layers: 1 pin shapes off M4/M5/M6/M7'
   slow_clock_leaf      'FAIL skew_slow'

Worst paths
-----------

From ``timing/MODE/SS/setup.rpt`` and ``timing/MODE/FF/hold.rpt``. The
crossing row is the hclk-to-clk bound (set_max_delay), the only crossing
group that the reports list.

.. list-table::
   :header-rows: 1
   :widths: 12 22 12 54

   * - mode
     - check
     - slack (ps)
     - path
   * - func, mbist
     - setup, clk
     - +15.9
     - ``b_ret_rec[83]`` to ``u_ingest_b.parity_error_q[0]``
   * - func, mbist
     - setup, crossing
     - +94.4
     - ``u_ahb.reg_addr[2]`` (hclk) to ``u_regs.cfg_log_base[16]`` (clk)
   * - func, mbist
     - setup, hclk
     - +737.3
     - ``ahb_hready`` to ``u_ahb.ahb_hreadyout``
   * - shift
     - setup, clk
     - +4,796.2
     - ``u_undo_log_ba.freed[0][6]`` to ``scan_lockup_6_0``
   * - shift
     - setup, crossing
     - +9,380.4
     - ``u_ahb.reg_addr[2]`` to ``u_regs.cfg_log_base[16]``
   * - all
     - hold at FF, clk
     - +7.1
     - ``u_mbist.start_previous`` to ``u_undo_log_ba.bucket_count[3][3][7]``
       (scan input)
   * - all
     - hold at FF, hclk
     - +8.0
     - ``ahb_hwrite`` to ``u_ahb.phase_write``

Note that run record 16 gave ``u_ahb.reg_addr[2]`` to
``u_regs.cfg_log_base[16]`` as the +15.9 ps path. That path is the first in
the report and belongs to the crossing group at +94.4 ps. The +15.9 ps path
is the retire input above.

Figures against run16_whole
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run16_whole
     - run 17
   * - setup slack, SS (ps)
     - +15.9
     - +15.9
   * - hold slack, FF (ps)
     - +7.1
     - +7.1
   * - static drop VDD / VSS
     - 2.35% / 2.37%
     - 2.35% / 2.37%
   * - synthesized cells
     - 89,959
     - 89,959
   * - placed cells, SLVT share
     - 118,252, 7.94%
     - 118,252, 7.94%
   * - power (mW)
     - 283.26
     - 283.26
   * - wire length (um)
     - 1,231,200
     - 1,231,200
   * - clock insertion, SS / FF (ps)
     - 297.4 / 195.7
     - 297.4 / 195.7
   * - clock skew, SS / FF (ps)
     - 47.1 / 31.9
     - 47.1 / 31.9
   * - mutants, all / control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - coverage, lines / branches
     - 99.29% / 98.72%
     - 99.29% / 98.72%
   * - whole run
     - 98 min
     - 113 min, faults included

The rebuilt layout gives the same figures, so the record check passed on all
20 recorded figures without a new record.

Own checks
----------

``make checks`` on the release build with
``build/signoff/whole/parasitics/SS.spef``:

.. code-block:: text

   PASS fourstate: 27 outputs known after reset
   PASS scan_shift: 24 chains shift with their lengths and inversions on build/flow/6_final.v
   PASS collar_depth: 0 of 28 macros miss (inputs at most 1 gate, no MBIST gate on read data, ...)
   PASS slvt_share: 7.94% of 118252 cells are SLVT (limit 28%)
   PASS insertion_delay_slow: 297.4 ps (limit 380)
   PASS skew_slow: 47.1 ps, latest less earliest (limit 60)
   PASS port_skew_slow_clk: 13.8 ps from the mean 271.2 ps ...; 0 of 3316 port registers over 35.7 ps
   PASS insertion_delay_fast: 195.7 ps (limit 380)
   PASS skew_fast: 31.9 ps, latest less earliest (limit 60)
   PASS port_skew_fast_clk: 10.7 ps from the mean 178.2 ps ...; 0 of 3316 port registers over 35.7 ps
   PASS pin_shape_layers: 3393 pin shapes, all on M4, M5, M6, M7
   PASS utilization: 0.6201 at the floorplan (target 0.62 +- 0.005)
   PASS channel_density: 4 slack pin channels at 0.579 to 0.592 (at most 0.65)
   PASS scan_balance: chains of 1111 to 1112 flops (within 5%)
   check: 0 items failed

``make equiv`` on the release build, run after ``make signoff``: ``equiv:
PASS in 25 s``.

Views and their read-back
-------------------------

``make views`` wrote every view with its own checks passing:

.. code-block:: text

   PASS view_scan_chains: ... 24 chains, 26675 flops and 2 lockup latches, ...
   PASS view_collars: ... 28 macros, 3992 inputs each behind one collar gate and 2048 read-data pins ...
   PASS view_check: build/views holds the netlist, both timing models, the abstract, both parasitics,
        the layout and the pin orders, each with every port

Each view was then read back once, every read in a fresh tool session
(OpenSTA for timing, a Liberty and LEF parser, the scan shift simulation,
KLayout for the GDS). The read-back script is outside the repository, and
its results are recorded here only.

Timing of ``vidalia_rcu.v`` with each corner's SPEF and each mode's written
SDC, one OpenSTA session each, against the sign-off (2% of the period is
14.3 ps):

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS, read back / sign-off (ps)
     - hclk-to-clk bound at SS
     - hold at FF
   * - func
     - +5.2 / +15.9
     - +87.2 / +94.4
     - +7.2 / +7.1
   * - shift
     - +4,793.6 / +4,796.2
     - +9,373.2 / +9,380.4
     - +7.2 / +7.1
   * - mbist
     - +5.2 / +15.9
     - +87.2 / +94.4
     - +7.2 / +7.1

Every figure lies within 14.3 ps of the sign-off's. The worst setup path is
the same (``b_ret_rec[83]`` to ``u_ingest_b.parity_error_q[0]``). The 10.7 ps
gap comes mostly from the written SDC's reference pin, which
``flow/view_sdc.tcl`` picks in a session without parasitics: on the view
SPEF it lies 7.2 ps above the mean arrival at SS, where the sign-off picks
its own on its own extraction. The written SDCs hold the same clocks,
uncertainties, derates, case values and exception counts as the sign-off's.

Timing models against the external budgets of "Vidalia-RCU integration
notes", section "Port timing", with the mean clock latency measured on the
netlist and SPEF (clk 269.3 ps at SS and 176.4 ps at FF, hclk 79.2 and
49.5 ps) and the arcs judged at the constraints' slews and 4 fF:

.. list-table::
   :header-rows: 1

   * - ports (budget)
     - input setup, SS
     - input hold, FF
     - clock-to-output, SS
     - min clock-to-output, FF
   * - retire, restore, verdict (285 ps)
     - 103.4 of 159.7
     - 142.6 of 176.4
     - 601.2 of 698.3
     - 242.6, at least 176.4
   * - log, replay (355 ps)
     - 8.1 of 89.7
     - 138.5 of 176.4
     - 520.4 of 628.3
     - 231.4, at least 176.4
   * - RAS (390 ps)
     - no inputs
     - no inputs
     - 477.9 of 593.3
     - 251.3, at least 176.4
   * - AHB-Lite (1.0 ns of 2.0 ns)
     - 166.8 of 920.8
     - 24.1 of 49.5
     - 251.4 of 1,079.2
     - 114.1, at least 49.5

Every group leaves its budget, also with the clock uncertainty taken off
(tightest: retire input setup 31.4 ps, AHB-Lite input hold 17.4 ps). The
read-back found one weakness of the models: their clock-to-output arcs leave
out the 5% derate. Against the netlist with the SPEF and SDC they promise
37 to 40 ps more margin on the clk outputs and 31 ps on AHB-Lite at SS, and
up to 9 ps at FF. Input setup and hold arcs agree within 3 ps (AHB-Lite
setup 12 ps). The twelve unread AHB-Lite inputs have no arc, and ``rst_n``,
``hrst_n`` and ``tst_mbist_start`` get setup arcs although the SDC bounds
them from the pin.

The abstract's 3,393 signal pins all lie on the edge and layer that the pin
order files give, in their order (west 1,623, east 1,623, south 147). The
chain file's 24 lengths (1,112 for chains 0 to 10, 1,111 for 11 to 23,
26,675 flops, two lockup latches in chain 6) equal the shift simulation's
on the same netlist. The GDS has one top cell, ``vidalia_rcu``, of 178.416 x
267.840 um, with 28 macro instances (16 fakeregfile_128x64, 8
fakeregfile_64x64, 4 fakeram_256x128), all empty cells.

Congestion and layout
---------------------

.. list-table::

   * - .. image:: 17_release_congestion.png
          :width: 300
     - .. image:: ../doc/layout.png
          :width: 300

Left: the gcells over capacity at the router's global route
(``make congestion-picture``, from ``reports/6_route_congestion.rpt``), 4,244
in all, 3,413 of them by one track, 742 by two, 84 by three or four and five
by five or six, on the slack macros' pin columns and where the log write
buses turn north of the log macros. The layer adjustment leaves free tracks
there, and the router finished with no violation. Right: the final layout,
byte for byte the picture of run 16.

Not run or not judged
---------------------

- The sign-off notes stand as in run16_whole: the deck ran on 98 of the die's
  486 windows, the macros' timing views are typical only, and three of the
  84,698 RTL compare points rest on 20,000 random cycles.
- No TT pass of the own clock tree check: the sign-off clocks check judges
  clock-pin slew at TT and the port registers at every corner.
- The timing models' clock-to-output arcs leave out the 5% derate and every
  arc the clock uncertainty; the integration notes give the margin to add.
- The written SDCs take their reference pins from a session without
  parasitics, which moved the read-back's func setup 10.7 ps below the
  sign-off's.
- The read-back is a recorded run, not a committed test, and ran after the
  release run on its build folder.
