Release 1.0.1, run 18
=====================

Run 18 is the release run of release 1.0.1: ``make signoff`` in a fresh clone
of main at commit a302ce7, in its own folder, with ``build/`` an empty link to
a folder under /var/cache. It built every stage from synthesis, the GDS and
the hand-off views, ran the whole sign-off with the release bars
(``--release``, no ``--record``, so the record check compared the rebuilt
design with ``runs/signoff.csv``), then the own checks on that run's
parasitics and the read-back of the views (``make readback``).

.. code-block:: text

   git clone main release_1.0.1 && cd release_1.0.1 && ln -s /var/cache/.../build build
   make signoff          (commit a302ce7, 8 threads, sign-off -j 8, read-back 4 threads)
   started 2026-12-22 23:19:52, ended 2026-12-23 01:41:46 (2 h 22 min)
   flow, GDS, drop, pictures and views 23:19:52 to 23:26:01; sign-off 23:26:01 to 01:24:37;
   own checks to about 01:31; read-back to 01:41:46
   SIGNOFF PASS vidalia_rcu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   readback: PASS every read
   signoff: sign-off, own checks and read-back passed

What changed since run 17
-------------------------

No RTL, constraint source or flow stage changed. The changes are in the
views and in ``make signoff``:

- The timing models carry the block's derate on every arc. The model writer
  derates setup and hold arcs but writes clock-to-output and clock tree arcs
  without the derate. ``flow/view_model.tcl`` measures every output's arrival
  and each clock's latency with and without the derates in the writer's
  session, and ``flow/view_model_derate.py`` scales each such arc by its
  ratio. In this run: ``933 outputs ... and 2 clocks, 1870 arcs scaled; late
  ratios 1.0500 to 1.0500, early 0.9500 to 0.9500``, in both models.
- The written SDCs choose their reference pins on the final layout's
  parasitics: ``flow/view_sdc.tcl`` reads both view SPEFs before the
  constraints. Budgets now count from
  ``u_checkpoint.g_queue[0].u_queue.g_lane[1].g_entry[7].stored[52]$_DFF_P_/CLK``
  (clk) and ``u_ahb.slave_state[0]$_SDFFE_PP0P_/CLK`` (hclk), in every mode.
- ``make signoff`` runs ``make readback`` after the own checks, and an eighth
  release fault (``model_underated``) damages a copy of the slow model.
- The lockup latch allowance names DLLx2 and DLLx1; the release faults' files
  moved to ``tests/cases/faults/``.

Layout against release 1.0
--------------------------

Checksums of the final layout of run 17 (release 1.0, build of its own) and
run 18, and the GDS compared by ``scripts/same_layout.py``:

.. code-block:: text

   file                 run 17     run 18
   6_final.def          f65c4076   f65c4076   same bytes
   6_final.v            0b106e90   0b106e90   same bytes
   6_final.gds          d5467fdc   2b964e77   PASS same_layout: the same cells, instances and shapes
   views/vidalia_rcu.gds                      PASS same_layout

The two GDS files have the same length and differ in 1,878 bytes, every one
of them inside a BGNLIB or BGNSTR record, whose fields are the write dates.

Of the views, ``vidalia_rcu.v``, ``.lef``, both ``.spef``, ``.scan_chains``
and ``.collars`` are byte for byte run 17's; both ``.lib`` and the three
``.sdc`` files changed.

Sign-off groups
---------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  placement    4 of 4 items passed, 81 s
   PASS  structure    7 of 7 items passed, 88 s
   PASS  design       14 of 14 items passed, 114 s
   PASS  bench        16 of 16 items passed, 184 s
   PASS  coverage     3 of 3 items passed, 213 s
   PASS  crossings    10 of 10 items passed, 232 s
   PASS  equiv        6 of 6 items passed, 371 s
   PASS  grid         7 of 7 items passed, 551 s
   PASS  power        4 of 4 items passed, 1188 s
   PASS  gatesim      24 of 24 items passed, 1226 s
   PASS  lvs          7 of 7 items passed, 1266 s
   PASS  macros       15 of 15 items passed, 1290 s
   PASS  drc          3 of 3 items passed, 1292 s
   PASS  parasitics   3 of 3 items passed, 1328 s
   PASS  electrical   19 of 19 items passed, 1328 s
   PASS  slack        54 of 54 items passed, 1343 s
   PASS  corners      14 of 14 items passed, 1343 s
   PASS  mutants      2 of 2 items passed, 1431 s
   PASS  ir           2 of 2 items passed, 1487 s
   PASS  rtl          7 of 7 items passed, 1527 s
   PASS  exceptions   3 of 3 items passed, 6242 s
   PASS  constrained  26 of 26 items passed, 6244 s
   PASS  clocks       24 of 24 items passed, 6244 s
   PASS  sdc          30 of 30 items passed, 6248 s
   PASS  routing      6 of 6 items passed, 6835 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       8 of 8 items passed, 280 s
   PASS  record       20 of 20 items passed, 0 s

Figures (the run's ``figures:`` line): setup slack 15.935 ps at SS
(``b_ret_rec[83]`` to ``u_ingest_b.parity_error_q[0]``), hold slack 7.066 ps,
static drop 2.3491% VDD and 2.3664% VSS, 89,959 synthesized cells (size check
89,805 without buffers and ties, at most 255,000), power 283.26 mW, wire
length 1,231,200 um, die 47,787 um2, mutants 29 of 30 and 18 of 20, coverage
99.286% of lines and 98.723% of branches. Every figure equals run 17's, so
the record check passed on all 20 recorded figures without a new record.

Every release fault was caught:

.. code-block:: text

   ras_fatal_reset      'FAIL fourstate: 1 outputs unknown after reset: ras_fatal'
   scan_chain_cut       'FAIL scan_shift: 1 of 24 chains failed'
   rvt_to_slvt          'FAIL slvt_share: 100.00% of'
   macro_turned         'FAIL macro_orientation: 1 misplaced'
   pin_on_m8            'FAIL pin_shape_layers: 1 pin shapes off M4/M5/M6/M7'
   collar_gate_doubled  'FAIL collar_depth: 1 of 28 macros miss'
   slow_clock_leaf      'FAIL skew_slow'
   model_underated      'readback: FAIL liberty'

Own checks
----------

``make checks`` on the release build with
``build/signoff/whole/parasitics/SS.spef``, every item passing with the
figures of run 17: four-state 27 outputs known after reset; scan shift on 24
chains of 1,111 and 1,112 flops; collars 0 of 28 macros miss; SLVT 7.94% of
118,252 cells; clock tree insertion 297.4 ps and skew 47.1 ps at SS, 195.7 ps
and 31.9 ps at FF, port registers within 13.8 ps (SS) and 10.7 ps (FF) of the
mean; 3,393 pin shapes on M4 to M7; utilization 0.6201, aspect 1.5012,
channels 0.579 to 0.592.

``make equiv`` on the release build, after ``make signoff``: ``equiv: PASS
in 19 s``.

Views and their read-back
-------------------------

``make readback`` ran every read in a fresh session of its own and passed
all five (``build/readback/summary.txt``; a copy is
``runs/18_readback_summary.txt``):

.. code-block:: text

   PASS timing (596 s)     six OpenSTA sessions, one a mode and corner
   PASS liberty (124 s)    two OpenSTA sessions, then the model parser
   PASS lef (1 s)          3 pin orders, 3,393 pins on their edge and layer, 0 out of order
   PASS scan (3 s)         24 chains of 1,111 to 1,112 flops, each equal to the shift simulation's
   PASS gds (9 s)          top vidalia_rcu, 178.416 x 267.840 um as the final DEF's die, 28 empty SRAM instances

Before and after
~~~~~~~~~~~~~~~~

"Before" is release 1.0's views (run 17's build) read by the same read-back
script (commit 57695c7) against run 17's sign-off; "after" is run 18's views
against run 18's sign-off. The layouts and the sign-off reports are the same.

Timing of ``vidalia_rcu.v`` with each corner's view SPEF and each mode's
written SDC against the whole sign-off run's worst slack, in ps (tolerance
2% of the period, 14.3 ps; 200 ps in shift mode):

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - sign-off
     - release 1.0 read-back
     - release 1.0.1 read-back
   * - func, SS, setup
     - +15.9
     - +5.2 (-10.7)
     - +12.4 (-3.6)
   * - func, SS, hold
     - +16.7
     - +16.9 (+0.2)
     - +16.9 (+0.2)
   * - func, FF, setup
     - +165.5
     - +157.7 (-7.8)
     - +163.3 (-2.2)
   * - func, FF, hold
     - +7.1
     - +7.2 (+0.2)
     - +7.2 (+0.2)
   * - shift, SS, setup
     - +4,796.2
     - +4,793.6 (-2.7)
     - +4,793.6 (-2.7)
   * - shift, SS, hold
     - +16.7
     - +16.9 (+0.2)
     - +16.9 (+0.2)
   * - shift, FF, setup
     - +4,884.2
     - +4,882.9 (-1.2)
     - +4,882.9 (-1.2)
   * - shift, FF, hold
     - +7.1
     - +7.2 (+0.2)
     - +7.2 (+0.2)
   * - mbist, SS, setup
     - +15.9
     - +5.2 (-10.7)
     - +12.4 (-3.6)
   * - mbist, SS, hold
     - +16.7
     - +16.9 (+0.2)
     - +16.9 (+0.2)
   * - mbist, FF, setup
     - +167.3
     - +161.5 (-5.7)
     - +167.2 (-0.1)
   * - mbist, FF, hold
     - +7.1
     - +7.2 (+0.2)
     - +7.2 (+0.2)

The remaining gap, at most 3.6 ps (func and mbist setup at SS), comes from
the reference pins: the sign-off picks one per corner on its own extraction,
the written SDC one for both corners on the view SPEFs. The hclk-to-clk bound
reads +87.2 ps against the sign-off's +94.4 ps in both releases; it counts
without clock latency, so the reference pins do not move it, and the 7.2 ps
can come only from the data path, timed here on the view SPEF and there on the
sign-off's own extraction. In shift mode the worst paths run between
registers, so the reference pins do not move them either.

Timing models against the netlist, model arc minus netlist per port group
at the constraints' slews and 4 fF, in ps (tolerance 14.3 ps; 40 ps on the
AHB-Lite group). Negative on a clock-to-output row means that the model
promises more margin than the netlist; on a minimum clock-to-output row,
positive does:

.. list-table::
   :header-rows: 1

   * - group, check
     - slow, release 1.0
     - slow, release 1.0.1
     - fast, release 1.0
     - fast, release 1.0.1
   * - retire, input setup
     - +0.1
     - +0.1
     - -0.3
     - -0.3
   * - retire, input hold
     - -2.2
     - -2.2
     - -3.5
     - -3.5
   * - retire, clock-to-output
     - -31.9 (outside)
     - -1.8
     - -21.5 (outside)
     - -3.2
   * - retire, min clock-to-output
     - +16.4 (outside)
     - -3.8
     - +10.5
     - -1.7
   * - log, input setup
     - +4.6
     - +4.6
     - +5.5
     - +5.5
   * - log, input hold
     - +3.0
     - +3.0
     - +0.3
     - +0.3
   * - log, clock-to-output
     - -30.5 (outside)
     - -4.5
     - -17.7 (outside)
     - -2.0
   * - log, min clock-to-output
     - +18.4 (outside)
     - -0.7
     - +11.5
     - -0.1
   * - ras, clock-to-output
     - -33.2 (outside)
     - -9.3
     - -17.9 (outside)
     - -3.8
   * - ras, min clock-to-output
     - +11.7
     - -8.7
     - +7.4
     - -5.1
   * - ahb, input setup
     - -3.1
     - -3.1
     - -3.4
     - -3.4
   * - ahb, input hold
     - +4.4
     - +4.4
     - +4.3
     - +4.3
   * - ahb, clock-to-output
     - -9.7
     - +2.9
     - -2.6
     - +3.8
   * - ahb, min clock-to-output
     - +13.0
     - +2.4
     - +8.8
     - +3.1
   * - test, input setup
     - -0.5
     - -0.5
     - -0.3
     - -0.3
   * - test, input hold
     - -0.1
     - -0.1
     - +0.3
     - +0.3
   * - test, clock-to-output
     - -29.2 (outside)
     - -2.8
     - -17.6 (outside)
     - -1.1
   * - test, min clock-to-output
     - +14.5 (outside)
     - -6.6
     - +9.9
     - -2.8

Release 1.0's models fail the liberty read on 11 rows; release 1.0.1's pass
all 36. The RAS group has no inputs. The largest difference at a single port
in release 1.0.1 is -14.8 ps (the slow model's clock-to-output of
``b_rst_data[80]``); the read judges each group's worst.

What the read-back could not judge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The sign-off's TT reports: the views have no typical SPEF.
- The clk-to-hclk bound: the sign-off's setup reports list no such group, so
  the read-back's +403.5 ps stands alone.
- The 12 unread AHB-Lite inputs and the three inputs under case analysis
  (``tst_mode``, ``tst_scan_en``, ``tst_mbist_en``): neither the models nor
  the netlist time them.
- The models' arcs from ``rst_n``, ``hrst_n`` and ``tst_mbist_start``, which
  the SDC bounds from the pin with ``set_max_delay`` and no hold check: they
  are listed in the summary, not compared.
- Exceptions with ``-through`` or ``-to``, which the model writer drops
  (warning LPN-0006 in both model logs).
