Release 1.3, run 25
===================

Run 25 is the release run of release 1.3: ``make signoff`` in a fresh clone
of main at commit e4bf73b, in its own folder, with ``build/`` an empty link
to a folder under /var/cache. It built the flow from synthesis to GDS and the
views, ran the flow gate on the routed stage and the timing ECO stage, the
whole sign-off of ``signoff/vidalia_rcu.toml`` with the release bars
(``--release``, so the record check compared the run with the row that run
24 wrote into ``runs/signoff.csv``), the own checks on that run's parasitics
and the read-back of the views.

.. code-block:: text

   git clone main release_1.3 && cd release_1.3 && ln -s /var/cache/.../build build
   make signoff          (commit e4bf73b, 8 threads, sign-off -j 8, read-back 4 threads)
   started 2026-12-24 08:21:20
   flow, GDS, drop, timing and views to about 08:27; flow gate 6_route 10 of 10, 6_final 10 of 10
   sign-off to about 10:45; own checks to about 10:53; read-back to 11:10:55
   SIGNOFF PASS vidalia_rcu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       10 of 10 items passed, 384 s
   PASS  record       20 of 20 items passed, 0 s
   readback: PASS every read
   signoff: sign-off, own checks and read-back passed

The final DEF and netlist are byte for byte run 24's (md5 d3ed4a86 and
8c72809a), so the figures of run 24's sign-off recur: setup +14.3 ps at SS
(``b_ret_rec[577]`` to ``u_ingest_b.parity_error_q[4]``), hold +7.1 ps at FF,
drop 2.36% and 2.37%, 284.73 mW, 90,319 synthesized cells. The bench is the
final one: bench 16 of 16, gatesim 24 of 24, coverage 99.87% and 99.58%,
mutants 29 of 30 and 18 of 20 (survivors 29, 95 and 96, argued in
tb/README.rst).

Release faults
--------------

.. code-block:: text

   ras_fatal_reset         'FAIL fourstate: 1 outputs unknown after reset: ras_fatal'
   scan_chain_cut          'FAIL scan_shift: 1 of 24 chains failed'
   rvt_to_slvt             'FAIL slvt_share: 100.00% of'
   pin_on_m8               'FAIL pin_shape_layers: 1 pin shapes off M4/M5/M6/M7'
   collar_gate_doubled     'FAIL collar_depth: 1 of 28 macros miss'
   macro_turned            'FAIL macro_orientation: 1 misplaced'
   slow_clock_leaf         'FAIL skew_slow'
   model_underated         'readback: FAIL liberty'
   replay_loaded_on_abort  bench run test=limits,abandon_replay: replay word changes while X_rpl_valid is low
   ras_drop_uncounted      bench run test=ahb,ras_burst: ERR_COUNT 0000003d, expected 0000005e

Own checks
----------

Every own check passed on the run's SS parasitics, with run 24's figures:
four-state 27 outputs known, scan shift 24 chains of 1,114 and 1,115 flops,
collars 28 of 28, SLVT 9.44% of 119,584 cells, clock tree 306.6 ps and
49.9 ps at SS and 205.9 ps and 36.7 ps at FF (port registers within 14.6 ps
of the mean at SS), pins 3,393 in order, and the floorplan with no listed
item:

.. code-block:: text

   PASS utilization: 0.6215 at the floorplan (target 0.62 +- 0.005)
   PASS channel_density: 4 slack pin channels at 0.560 to 0.597 (at most 0.65)

Read-back
---------

``make readback`` read the views back in fresh sessions against the whole
run's reports (``runs/25_readback_summary.txt``, written by
``scripts/readback/readback.py``).

.. code-block:: text

   PASS timing (860 s)   PASS liberty (157 s)   PASS lef (1 s)   PASS scan (3 s)   PASS gds (13 s)
   func   slow    setup, worst        13.8       14.3          -0.5        14.3       within
   func   slow    setup, hclk to clk  85.7       99.1          -13.4       14.3       within
   func   fast    hold, worst         7.2        7.1           0.1         14.3       within

The written SDCs gave the sign-off's worst setup and hold within 13.4 ps in
every mode at SS and FF, the largest gap on the hclk-to-clk bound. The timing
models agreed with the netlist within 11.2 ps in every port group (RAS
clock-to-output at SS). At single ports the largest difference was 14.5 ps,
the slow model's clock-to-output of ``b_rst_data[124]`` below the netlist's,
just over 2% of the period; the check judges groups, so it passed.

Not run here: a local ``.ci/run`` of the release commit. Its parts ran
separately on the same tree (the bench, mutants, coverage and gatesim in run
24, the flow to the final stage with both gates, the floorplan check).
