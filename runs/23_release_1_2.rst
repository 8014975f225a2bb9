Release 1.2, run 23
===================

Run 23 is the release run of release 1.2: ``make signoff`` in a fresh clone
of main at commit e6f7cf7, in its own folder, with ``build/`` an empty link
to a folder under /var/cache. It built the flow from synthesis to GDS and the
views, ran the flow gate on the routed stage and the timing ECO stage, the
whole sign-off of ``signoff/vidalia_rcu.toml`` with the release bars
(``--release``, so the record check compared the run with the row that run
21 wrote into ``runs/signoff.csv``), the own checks on that run's parasitics
and the read-back of the views.

.. code-block:: text

   git clone main release_1.2 && cd release_1.2 && ln -s /var/cache/.../build build
   make signoff          (commit e6f7cf7, 8 threads, sign-off -j 8, read-back 4 threads)
   started 2026-12-24 01:43:00
   flow, GDS, drop, timing and views to about 01:49; flow gate 6_route 10 of 10, 6_final 10 of 10
   sign-off to 03:55:40; own checks to about 04:03; read-back to 04:17:28
   SIGNOFF PASS vidalia_rcu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   readback: PASS every read
   signoff: sign-off, own checks and read-back passed

The final DEF and netlist are byte for byte run 21's (md5 bbf40347 and
08aec28e), so every figure of run 21's whole sign-off recurs: setup +16.4 ps
at SS (``b_ret_rec[372]`` to ``u_ingest_b.parity_error_q[2]``), hold +4.6 ps
at FF, drop 2.37% on both rails, 286.38 mW, 91,736 synthesized cells, and
the record check passed 20 of 20. The bench of this run is the final one:
bench 16 of 16, gatesim 24 of 24, coverage and mutants as in
build/signoff/run21_newtb (29 of 30, 18 of 20, survivors 30, 94 and 95).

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
   ras_drop_uncounted      bench run test=ahb,ras_burst: ERR_COUNT 0000004d, expected 00000066

Own checks
----------

Every own check passed on the run's SS parasitics, with run 21's figures:
four-state 27 outputs known, scan shift 24 chains of 1,135 and 1,136 flops,
collars 28 of 28, SLVT 11.49% of 120,991 cells, clock tree 299.8 ps and
52.0 ps at SS and 191.5 ps and 29.6 ps at FF (port registers within 18.0 ps
of the mean at SS), pins 3,393 in order, floorplan with channels 0.577 to
0.607. The floorplan check printed one listed miss:

.. code-block:: text

   PENDING utilization: 0.6280 at the floorplan (target 0.62 +- 0.005)

Read-back
---------

``make readback`` read the views back in fresh sessions against the whole
run's reports (``runs/23_readback_summary.txt``, written by
``scripts/readback/readback.py``). Every read passed:

.. code-block:: text

   PASS timing (727 s)   PASS liberty (160 s)   PASS lef (1 s)   PASS scan (3 s)   PASS gds (12 s)
   func   slow    setup, worst        15.8       16.4          -0.6        14.3       within
   func   slow    setup, hclk to clk  109.6      121.3         -11.7       14.3       within
   func   fast    hold, worst         5.2        4.6           0.5         14.3       within

The written SDCs gave the sign-off's worst setup and hold within 11.7 ps in
every mode at SS and FF, the largest gap on the hclk-to-clk bound. The timing
models agreed with the netlist within 7.0 ps in every port group (log input
setup at SS). At single ports the largest difference was 24.1 ps, the slow
model's input setup of ``a_ret_valid[0]`` below the netlist's, over 2% of the
period; the check judges groups, so it passed.

Not run here: a local ``.ci/run`` of the release commit. Its parts ran
separately (the flow gate's cases, the bench, mutants and coverage, the flow
to the final stage with both gates, the proof of ``6_final.v`` in 26 s).
