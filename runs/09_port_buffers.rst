Port buffers and slew repair
============================

Run: ``make gds ir final-timing final-picture views`` on the frozen RTL
(commit b8f7ee6) with the flow of commit 078f4e4, 8 threads; its final files
were copied to build/run4/flow. Then ``signoff run signoff/vidalia_rcu.toml
-j 2 -D flow=build/run4/flow --only layout,decks``.

Run 08's sign-off found 2,135 ports with logic and no buffer between, and 53
pins over the 320 ps slew limit on the static ``tst_mode`` net. Placement now
buffers every port, and design repair after global route and in the ECO runs
with the test controls free, so the static nets are repaired too.

.. code-block:: text

   [INFO RSZ-0027] Inserted 2412 BUFx3_ASAP7_75t_SL input buffers.
   [INFO RSZ-0028] Inserted 933 BUFx3_ASAP7_75t_SL output buffers.
   timing: 6_final func slow setup wns 2.2 tns 0.0, hold wns 21.7 tns 0.0
   timing: 6_final mbist fast setup wns 146.0 tns 0.0, hold wns 9.1 tns 0.0
   Percentage drop  : 2.71 %   (VDD)
   Percentage drop  : 1.75 %   (VSS)

=================================  ==========  ==========
figure (flow's own)                run 08      run 09
=================================  ==========  ==========
func WNS at SS                     +4.2 ps     +2.2 ps
mbist WNS at SS                    -0.1 ps     +2.2 ps
hold WNS at FF                     +7.3 ps     +9.1 ps
cell area, utilization             45,998 um2  46,084 um2, 69%
router violations                  0           0
IR drop VDD, VSS                   2.69, 1.73  2.71, 1.75
=================================  ==========  ==========

The flow's own check with both corners and the test controls free finds no
slew or capacitance violator. Seven ports (``a_ret_rec[740]`` and
``b_ret_valid[0]`` among them) still have a gate on the port net beside the
buffer that timing repair added; keeping the port nets untouched after the
buffers is the next step.

Sign-off on this layout:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       15 of 15 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed, 4748 s
   FAIL  ir           0 of 2 items passed
     fail drop/VDD: 8.0089 % (at most 3), 56.1 mV at u_slack_ab.g_lane[0].u_sram_hi.u_macro (63.85, 302.064)
     fail drop/VSS: 5.2329 % (at most 3), 36.6 mV at u_slack_ab.g_lane[4].u_sram_lo.u_macro (81.184, 228.24)

The sign-off's static drop, with 2.0 mW on each two-port macro and 3.5 mW on
each 256x128, peaks at the slack AB columns. Over the macros the grid keeps
only every eighth M8 strap per net, so that M6 and M7 stay free for the
retire buses that cross the columns, and the macros' current then has few
paths to M9. The flow's own analysis read 2.71% and 1.75% with its own power
estimate and layer resistances, so it did not show this. A denser macro grid
over the slack columns is the next fix; it stays open. DRC had not finished
when this record was written.

The timing group was not run on this layout; its figures are run 08's.
