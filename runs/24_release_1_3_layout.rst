Release 1.3 layout, run 24
==========================

Release 1.2 started at a utilization of 0.6280 in the frozen core of
174.096 x 261.360 um, where the floorplan check holds 0.62 within 0.005.
Its netlist held 16,590 um2 of standard cells (every flop counted as SDFHx1)
against 16,230 um2 at the RTL freeze, most of the difference in the RAS
queues of 8 events for each of the eight sources (1,088 event bits).

Cause and mend
--------------

Only the recovery sequencer can raise several events in a row that must all
be shown: up to four start-phase stops and a checkpoint parity error, all
uncorrectable. The retire ingests, the verdicts and the undo logs raise
recoverable events, and an event that finds its queue full is counted in
ERR_COUNT anyway. ``rcu_ras`` now gives each source a queue of 4 and the
recovery sequencer one of 8 (commit df2772e). The MBIST controllers raise one
event a run. The interface states the depths and that two sources firing
every cycle lose none in their first 7 cycles (15 with queues of 8).

.. code-block:: text

   release 1.2  floorplan: 16590.4 um2 of cells (27248 flops as SDFHx1), 11984.9 um2 of macros
                floorplan: core 174.096 x 261.360 um, die 178.416 x 267.840 um, utilization 0.6280
   run 24       floorplan: 16295.9 um2 of cells (26758 flops as SDFHx1), 11984.9 um2 of macros
                floorplan: core 174.096 x 261.360 um, die 178.416 x 267.840 um, utilization 0.6215

With the row ``check_floorplan_utilization`` gone from ``signoff/pending``,
``make check-floorplan`` fails release 1.2's floorplan (run 21) and passes
run 24's:

.. code-block:: text

   FAIL utilization: 0.6280 at the floorplan (target 0.62 +- 0.005)      build/run21/flow
   PASS utilization: 0.6215 at the floorplan (target 0.62 +- 0.005)      build/run24a/flow

The bench run ras_burst now checks a burst of 7 cycles with every event shown
and one of 40 cycles in which each link may show at most 4 events once its
last one has been raised. On release 1.2's RTL it fails (8 events of link A
shown after the last was raised), and on release 1.1's the fault of
``ras_drop_uncounted`` gives ERR_COUNT 0x3D against 0x5E.

Layout
------

``make FLOW_DIR=build/run24a/flow final route-timing final-timing gds ir
final-picture views`` on commit df2772e, 8 threads, with the flow unchanged
since release 1.2. Synthesis to the final stage took 4 minutes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - slack (ps), flow extraction
     - run 21 (release 1.2)
     - run 24
   * - routed, setup at SS
     - +9.9
     - +13.9
   * - routed, hold at FF
     - +4.8
     - +3.2
   * - final, setup at SS
     - +12.4
     - +5.1
   * - final, hold at FF
     - +7.0
     - +7.2

The final stage's worst setup path at the flow's extraction runs from
``b_rpl_ready`` to ``u_undo_log_ba.rpl_addr[18]``, through a hold buffer that
the timing ECO stage added for the fast corner. Two variants gave the hold
repairs of the routing stage and the ECO stage a 10 ps setup margin (runs 24b
and 24c): the final stage read +6.5 and +4.8 ps, and the sign-off's slack
check on run 24c +14.2 ps against run 24a's +14.3 ps, so the flow stays as it
was. The router left 0 violations at both routed stages, and the flow gate
passed 10 of 10 items on each.

Sign-off
--------

``signoff run signoff/vidalia_rcu.toml --only
lock,design,logic,layout,decks,timing,goals -j 8 -D flow=build/run24a/flow
--record --out build/signoff/run24_layout`` on commit 1cddfbc (RTL of
df2772e), 2026-12-24 05:33 to 07:35. Every check it ran passed but goals,
whose four bench goals had no figure because the bench was left out of this
run. The function checks ran separately on the final bench (commit 36e5380,
``--only lock,design,bench,coverage,mutants,gatesim -D
flow=build/run24a/flow --out build/signoff/run24_bench``).

.. code-block:: text

   PASS  slack        54 of 54 items passed, 1282 s
   PASS  ir           2 of 2 items passed, 1477 s
   PASS  clocks       24 of 24 items passed, 6846 s
   PASS  sdc          30 of 30 items passed, 6851 s
   FAIL  goals        error bench_max_mbist_cycles: this run measured no figure bench_max_mbist_cycles
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=90319 cell_area_um2=18724 wire_length_um=1.2422e+06 power_mw=284.73
            setup_slack_ns=0.014295 hold_slack_ns=0.007095 timed_endpoints=1.7214e+05

   run24_bench: bench 16 of 16, gatesim 24 of 24, coverage 99.871% and 99.578%,
                mutants 29 of 30 and 18 of 20, figures as in the record

The worst setup path at SS runs from ``b_ret_rec[577]`` to
``u_ingest_b.parity_error_q[4]`` (+14.3 ps), the worst hold path at FF has
+7.1 ps. The mutant draw of this RTL first held a survivor that is not
equivalent (mutant 0, bit 8 of the seq field of the undo log of direction BA
lost on its way to ERR_INFO). The bench now reads ERR_INFO after a lone
trailing log write on each log port and after a mismatch on each verdict
slot with bit 8 of r set, and catches it. The survivors 29, 95 and 96 are
argued equivalent in tb/README.rst.

A timing report of the final database at SS with the case analysis of
``tst_mbist_en`` removed gives 1,227.0 ps from the pin to its farthest load
(``u_checkpoint.g_bank[4].u_sram.u_macro/wdata_in[57]`` through its collar),
which the 8 clk cycles (5.7 ns) that the interface asks before ``rst_n``
rises cover.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2 (run 21)
     - run 24
   * - setup slack at SS (sign-off)
     - +16.4 ps
     - +14.3 ps
   * - hold slack at FF (sign-off)
     - +4.6 ps
     - +7.1 ps
   * - static drop, VDD and VSS
     - 2.37% and 2.37%
     - 2.36% and 2.37%
   * - power on the workload
     - 286.38 mW
     - 284.73 mW
   * - cells after synthesis (size check)
     - 91,736
     - 90,319 (90,148 without buffers and ties)
   * - cells of the final layout, SLVT share
     - 120,991, 11.49%
     - 119,584, 9.44%
   * - cell area (sign-off)
     - 19,060 um2
     - 18,724 um2
   * - wire length
     - 1,258,654 um
     - 1,242,161 um
   * - starting utilization
     - 0.6280
     - 0.6215
   * - scan chains
     - 1,135 and 1,136 flops
     - 1,114 and 1,115 flops
   * - timed and excepted endpoints
     - 175,078 and 5,278
     - 172,140 and 5,254

Not checked here: the release faults (run only with ``--release``, in the
release run) and the views' read-back.

Own checks
----------

``make -k checks CHECK_STAGE=6_final`` on the sign-off's SS parasitics of the
same layout: four-state 27 outputs known; scan shift 24 chains of 1,114 and
1,115 flops; collars 28 of 28; SLVT 9.44% of 119,584 cells; clock tree 306.6
ps insertion and 49.9 ps skew at SS, 205.9 and 36.7 ps at FF, port registers
within 14.6 ps of the mean at SS; pins 3,393 in order; floorplan utilization
0.6215, channels 0.560 to 0.597.
