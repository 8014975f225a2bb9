Release candidate on the frozen RTL
===================================

Run: ``make FLOW_DIR=build/release/flow PNR_THREADS=8 SYNTH_THREADS=8 gds ir
final-timing final-picture`` on the frozen RTL (commit b8f7ee6) with the flow
of commit cb8ee9c, 8 threads, about 30 minutes from synthesis to GDS. Then
``signoff run signoff/vidalia_rcu.toml -j 2 -D flow=build/release/flow
--only timing``.

The flow's own figures, at SS unless named:

.. code-block:: text

   floorplan: core 211.680 x 317.520 um, die 216.000 x 324.000 um, utilization 0.6206
   scan: 24 chains of 1810 to 1811 flops, 2 lockup latches
   timing: 5_cts func slow setup wns -91.9 tns -412.9, hold wns 20.3 tns 0.0
   timing: 6_repaired func slow setup wns -0.4 tns -0.4, hold wns 13.4 tns 0.0
   [INFO DRT-0199]   Number of violations = 0.
   timing: 6_final func slow setup wns 4.2 tns 0.0, hold wns 21.2 tns 0.0
   timing: 6_final mbist slow setup wns -0.1 tns -0.1, hold wns 21.2 tns 0.0
   timing: 6_final mbist fast setup wns 154.0 tns 0.0, hold wns 7.3 tns 0.0
   Percentage drop  : 2.69 %   (VDD)
   Percentage drop  : 1.73 %   (VSS)

The sign-off command's timing, with its own extraction and 5% derates
(10% on the SRAM views, which are typical only):

========  =========================  ========================
mode      worst setup slack (ps)     worst hold slack (ps)
========  =========================  ========================
func      +6.9 (SS), +164 (FF)       +20.7 (SS), +6.9 (FF)
mbist     +6.9 (SS), +164 (FF)       +20.7 (SS), +6.9 (FF)
shift     +9,384 (SS)                +20.7 (SS), +6.9 (FF)
========  =========================  ========================

.. code-block:: text

   PASS  slack        54 of 54 items passed, 2903 s
   PASS  corners      14 of 14 items passed, 2903 s
   FAIL  electrical   12 of 19 items passed, 2889 s
     fail slew/func/SS: 53 pins over; worst u_slack_ba.g_write[1].u_gate.u_icg/SE 0.4488 ns (at most 0.32)
     fail port_buffers: 2135 ports meet logic with no buffer or pad between

The slew misses all sit on the ``tst_mode`` net to the clock gates' test
enables. The timing repair left that net alone because case analysis holds
it at a constant in every functional mode. The port check wants a buffer
between each port and the logic. Commit 078f4e4 buffers every port at
placement and repairs design rules with the test controls free after global
route and in the ECO (run 09).

The project's own checks on this layout (``make checks`` with
``FLOW_DIR=build/release/flow``): floorplan and scan targets, pins, SLVT
share 10.78%, collar depth (one gate on every macro input, no MBIST gate on
read data), scan shift through all 24 chains and the four-state reset check
pass. The clock tree misses its skew limit:

.. code-block:: text

   PASS insertion_delay_slow: 280.2 ps (limit 380)
   FAIL skew_slow: 109.9 ps, latest less earliest (limit 60)
   PASS insertion_delay_fast: 163.6 ps (limit 380)
   FAIL skew_fast: 63.6 ps, latest less earliest (limit 60)
   clock_tree: earliest 100.0 ps at u_slack_ab.g_lane[4].u_sram_hi.u_macro/rclk

The earliest sinks are the SRAM clock pins, which hang on buffers of their
own one level above a leaf (run 05), which keeps the macro read paths within
the period but leaves them early against the registers. Balancing them with
the register leaves is the open fix.

An early run of the sign-off command on this run's placed design
(``--early build/release/flow/4_place.def``) passed its constraint checks:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 490 s
   PASS  constrained  26 of 26 items passed, 491 s
     note: timed by set_max_delay alone, with no port budget: hrst_n, rst_n, tst_mbist_start
   PASS  sdc          30 of 30 items passed, 494 s

The whole-layout clocks, sdc, constrained and exceptions checks of the timing
group had not finished when this record was written. Not run on this layout:
the function, logic, layout and decks groups of the sign-off command (see
runs 07 and 09).
