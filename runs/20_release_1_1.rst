Release 1.1, run 20
===================

Run 20 is the release run of release 1.1: ``make signoff`` in a fresh clone
of main at commit 66d2b73, in its own folder, with ``build/`` an empty link
to a folder under /var/cache. It rebuilt release 1.0.1's database from
synthesis and checked its checksums, applied the ECO, built the ECO's GDS,
pictures and views, ran the whole sign-off of ``signoff/vidalia_rcu_eco.toml``
with the release bars (``--release``, no ``--record``, so the record check
compared the run with the ``vidalia_rcu_eco`` row that run 19 wrote into
``runs/signoff.csv``), then the own checks on that run's parasitics (``make
eco-checks``) and the read-back of the ECO's views (``make eco-readback``).

.. code-block:: text

   git clone main release_1.1 && cd release_1.1 && ln -s /var/cache/.../build build
   make signoff          (commit 66d2b73, 8 threads, sign-off -j 8, read-back 4 threads)
   started 2026-12-23 06:59:46, ended 09:16:03 (2 h 16 min)
   frozen flow to 07:03:47, ECO to 07:04:24, GDS, drop, pictures and views to 07:07:08,
   sign-off 07:07:08 to 08:59:14, own checks to 09:04:32, read-back to 09:16:03
   eco: frozen 6_final.def f65c4076, 6_final.v 0b106e90 (release 1.0.1: f65c4076, 0b106e90)
   SIGNOFF PASS vidalia_rcu_eco: 31 passed; not applicable: antenna, rebuilt, levels
   readback: PASS every read
   signoff: release 1.1 sign-off, own checks and read-back passed

The ECO's final DEF and netlist are byte for byte run 19's (md5 caf02126 and
84e489a3), and the ECO's log lines equal run 19's: 54 cells added, 110 nets
with changed pins, chain 13 of 1,112 flops.

Sign-off groups
---------------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 70 s
   PASS  placement    4 of 4 items passed, 117 s
   PASS  structure    7 of 7 items passed, 137 s
   PASS  bench        16 of 16 items passed, 210 s
   PASS  design       14 of 14 items passed, 258 s
   PASS  coverage     3 of 3 items passed, 379 s
   PASS  frozen       7 of 7 items passed, 538 s
   PASS  equiv        6 of 6 items passed, 905 s
   PASS  grid         7 of 7 items passed, 1077 s
   PASS  gatesim      24 of 24 items passed, 1253 s
   PASS  parasitics   3 of 3 items passed, 1423 s
   PASS  electrical   19 of 19 items passed, 1424 s
   PASS  slack        54 of 54 items passed, 1433 s
   PASS  corners      14 of 14 items passed, 1433 s
   PASS  lvs          7 of 7 items passed, 1477 s
   PASS  power        4 of 4 items passed, 1478 s
   PASS  drc          3 of 3 items passed, 1486 s
   PASS  crossings    10 of 10 items passed, 1553 s
   PASS  rtl          7 of 7 items passed, 1599 s
   PASS  mutants      2 of 2 items passed, 1612 s
   PASS  ir           2 of 2 items passed, 5836 s
   PASS  macros       15 of 15 items passed, 5836 s
   PASS  exceptions   3 of 3 items passed, 5869 s
   PASS  clocks       24 of 24 items passed, 5871 s
   PASS  constrained  26 of 26 items passed, 5871 s
   PASS  sdc          30 of 30 items passed, 5874 s
   PASS  routing      6 of 6 items passed, 6476 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       9 of 9 items passed, 249 s
   PASS  record       20 of 20 items passed, 0 s

The frozen check found 0 changes to ports, pins, pin order, outline,
placement and clock tree (the new register excepted), and the goals held the
change's bounds: cells_moved 0, cells_resized 0, cells_added 54 (at most 75),
cells_removed 0 (at most 10), nets_rerouted 113 (at most 1,000). Every
release fault was caught:

.. code-block:: text

   eco_half_uncleared   bench, run test=limits: Assertion failed in ...u_ras.g_clear_check[1].a_count_clear
   ras_fatal_reset      'FAIL fourstate: 1 outputs unknown after reset: ras_fatal'
   scan_chain_cut       'FAIL scan_shift: 1 of 24 chains failed'
   rvt_to_slvt          'FAIL slvt_share: 100.00% of'
   collar_gate_doubled  'FAIL collar_depth: 1 of 28 macros miss'
   pin_on_m8            'FAIL pin_shape_layers: 1 pin shapes off M4/M5/M6/M7'
   macro_turned         'FAIL macro_orientation: 1 misplaced'
   slow_clock_leaf      'FAIL skew_slow'
   model_underated      'readback: FAIL liberty'

Release 1.0.1 and release 1.1
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0.1 (run 18)
     - release 1.1 (run 20)
   * - setup slack at SS (sign-off)
     - +15.9 ps
     - +16.7 ps, the same path (``b_ret_rec[83]`` to
       ``u_ingest_b.parity_error_q[0]``)
   * - hold slack at FF (sign-off)
     - +7.1 ps
     - +7.1 ps
   * - hclk-to-clk bound (sign-off)
     - +94.4 ps
     - +78.4 ps, through the new read bit 1 gate
   * - static drop, VDD and VSS
     - 2.3491% and 2.3664%
     - 2.3491% and 2.3664%
   * - power on the workload
     - 283.26 mW
     - 283.26 mW
   * - cells after synthesis (size check)
     - 89,959
     - 89,973
   * - cells of the final layout, SLVT share
     - 118,252, 7.94%
     - 118,306, 7.94%
   * - cell area (sign-off)
     - 18,557 um2
     - 18,562 um2
   * - wire length
     - 1,231,200 um
     - 1,231,700 um
   * - scan chains
     - 0 to 10 of 1,112 flops, 11 to 23 of 1,111
     - 0 to 10 and 13 of 1,112 flops, the others of 1,111; chain 13
       non-inverting
   * - clock tree at SS and FF
     - 297.4 and 47.1 ps; 195.7 and 31.9 ps
     - 297.4 and 47.1 ps; 195.7 and 31.9 ps
   * - coverage, lines and branches
     - 99.286%, 98.723%
     - 99.484%, 98.943%
   * - mutants
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - excepted endpoints
     - 5,218
     - 5,226
   * - frozen: moved, resized, added, removed, nets rerouted
     - 
     - 0, 0, 54, 0, 113

Own checks and read-back
------------------------

``make eco-checks`` ran on the whole run's SS parasitics, from 08:59:14 to
09:04:32, and every check passed with run 19's figures:

.. code-block:: text

   PASS fourstate: 27 outputs known after reset
   PASS scan_shift: 24 chains shift with their lengths and inversions on build/eco/flow/6_final.v
   PASS collar_depth: 0 of 28 macros miss
   PASS slvt_share: 7.94% of 118306 cells are SLVT (limit 28%)
   PASS pin_shape_layers: 3393 pin shapes, all on M4, M5, M6, M7
   PASS insertion_delay_slow: 297.4 ps (limit 380)     PASS skew_slow: 47.1 ps (limit 60)
   PASS insertion_delay_fast: 195.7 ps (limit 380)     PASS skew_fast: 31.9 ps (limit 60)
   PASS utilization: 0.6201 at the floorplan            PASS scan_balance: chains of 1111 to 1112 flops

The frozen build's checksum check (``make eco-frozen``) was seen to fail
once on a bad input in the working build, an expected DEF checksum of
f65c4077: ``eco: FAIL the frozen build differs from release 1.0.1``.

``make eco-readback`` read every view of the ECO back in fresh tool
sessions against the whole run's reports, from 09:04:32 to 09:16:03, and
passed all five reads (``runs/20_readback_summary.txt``, written by
``scripts/readback/readback.py``). The written SDCs gave the sign-off's worst
setup and hold in every mode at SS and FF within 9.3 ps, the largest gap on
the hclk-to-clk bound (69.1 against 78.4 ps at SS; func setup 12.4 against
16.7 ps). The models' arcs agreed with the netlist in every port group within
9.4 ps (RAS clock-to-output at SS), and at single ports within 14.8 ps
(``b_rst_data[80]``, the slow model below the netlist, as in release 1.0.1).
The abstract held 3,393 pins in order, the chain file's 24 lengths equalled
the shift simulation's, and the GDS held the top cell, the die and 28 SRAM
instances.

Not judged
----------

The read-back does not judge the typical corner (the views have no typical
parasitics), the clk-to-hclk bound (not in the sign-off's reports), unread or
case-analysis inputs, or the asynchronous inputs' arcs, as in release 1.0.1.
The release faults ran in the sign-off's own copies of the project; the own
checks' figures are those of the clean build. The bench cannot see the clk
cycle in which the count clear acts; the RTL assertion ``a_count_clear``
checks it in every RTL run of the bench, and the netlist runs carry no
assertion.
