Static drop over the macros
===========================

Runs: ``signoff run signoff/vidalia_rcu.toml -j 2 -D flow=build/run10b/flow
--only power,ir`` on run 10's layout with its supply pins rejoined
(build/signoff/run10b_ir), then the flow's drop analysis on copies of the
same layout with the grid redrawn, each cell at the sign-off run's power.

.. code-block:: text

   PASS  power        4 of 4 items passed, 2413 s
   OPEN  ir           0 of 2 items passed, 3300 s
     fail drop/VDD: 7.9967 % (at most 3), 56 mV at u_slack_ab.g_lane[0].u_sram_hi.u_macro (63.85, 302.064)
     fail drop/VSS: 5.228 % (at most 3), 36.6 mV at u_slack_ab.g_lane[4].u_sram_lo.u_macro (81.184, 228.24)
   figures: power_mw=507.42

The workload draws 507.4 mW, and 417.9 mW of it are the 44 macros. The
sign-off power takes each macro at its Liberty internal power on the
workload (7.7 mW for a fakeregfile, 0.4 mW for a fakeram_256x128) and adds the
2.0 mW and 3.5 mW of the limits on top, where the specification takes the
macros at 2.0 mW and 3.5 mW each, 94 mW in all. The drop therefore peaks over
the slack columns, at about 14 mA a macro.

With the sign-off run's power of each instance, the flow's own analysis read
8.39% and 5.83% on the same layout, within 0.6 points of the sign-off's, so
the grid variants below were judged with it. Each variant keeps the via
stacks from the macro's M5 straps to M8 on every Nth M8 strap of a net, over
the slack macros and over the other macros, and some also carry the other M8
straps across the macros without vias.

=====================================  ===========  =================  ==================
M8 over the macros                     stacks on    drop at sign-off   drop at the
                                       slack, other macro power        specification's
=====================================  ===========  =================  ==================
straps cut (run 10)                    8th, 8th     8.39%, 5.83%       2.11%, 1.48%
straps cut                             4th, 4th     5.50%, 4.03%
straps cut                             2nd, 2nd     4.04%, 3.34%
straps cut                             every        3.20%, 2.91%
carried across                         8th, 8th     6.02%, 5.40%       1.62%, 1.33%
carried across (runs 11 and 12)        8th, 4th     5.41%, 5.14%       1.32%, 1.27%
carried across                         4th, 4th     4.69%, 3.98%       1.32%, 1.26%
carried across                         every        3.20%, 2.91%       1.24%, 1.23%
=====================================  ===========  =================  ==================

Figures are VDD, VSS. Even with a stack on every strap the drop at the
sign-off's macro power stays over 3%, and the rest is spread over the whole
macro area: the bumps are 50 um apart on each rail, and M9 carries the current
of 16 macros per slack column to them. Every stack over a slack macro also
takes M6 tracks that the retire buses need to cross the column (60% of them
are used), so the flow keeps every eighth strap there, every fourth over the
checkpoint and log macros, and carries the others across without vias, which
costs no signal track.

At the specification's macro power the grid meets 3% with margin. The target
at the sign-off's macro power stays open after the three grids above (denser
stacks, straps carried across, both at full density).

On run 12, with the grid of runs 11 and 12, the sign-off drop analysis read
5.21% on VDD and 4.60% on VSS (build/signoff/run12_layout), against 5.41% and
5.14% that the flow's analysis gave for this grid on run 10's layout.
