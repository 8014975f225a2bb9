Release candidate, run 12
=========================

Run: ``make gds ir final-timing final-picture views`` on the frozen RTL
(commit b8f7ee6) with the flow of commit 966bdef, 8 threads; the final files
were copied to build/run12/flow. The sign-off command then ran on that folder
group by group (``-D flow=build/run12/flow``, each with its own ``--out``):
timing, layout, decks, logic with project, crossings, rtl and gatesim. The
RTL checks ran on commit 27e5473 (bench, coverage) and on its bench branch
(mutants).

.. code-block:: text

   timing: 6_final func slow setup wns 10.5 tns 0.0, hold wns 18.4 tns 0.0
   timing: 6_final mbist slow setup wns 1.7 tns 0.0, hold wns 18.4 tns 0.0
   timing: 6_final func fast setup wns 122.3 tns 0.0, hold wns 4.7 tns 0.0
   PASS  slack        54 of 54 items passed, 5355 s
   PASS  corners      14 of 14 items passed, 5355 s
   PASS  parasitics   3 of 3 items passed, 5333 s
   FAIL  electrical   19 of 20 items passed, 5326 s
     fail pending/*: nothing fails under the pending row vidalia_rcu:electrical: remove the row
   PASS  gatesim      24 of 24 items passed, 1290 s
   PASS  lvs          7 of 7 items passed, 865 s
   PASS  equiv        6 of 6 items passed, 575 s
   PASS  structure    7 of 7 items passed, 153 s

The sign-off timing reads +15.6 ps of setup at SS in func and mbist, +6.5 ps
of hold at FF, and +4.90 ns of setup in shift. Electrical passes now that
every port has a buffer and the static test nets are repaired, so its open
row went. The bench passes on both netlists from every start.

=================================  ==========  ==========
figure                             run 08      run 12
=================================  ==========  ==========
setup WNS at SS (sign-off)         +6.9 ps     +15.6 ps
hold WNS at FF (sign-off)          +6.9 ps     +6.5 ps
slew and capacitance misses        53          0
ports without a buffer             2,135       0
insertion at SS, skew at SS        see note    372.8, 58.8 ps
static drop, VDD and VSS           8.01, 5.23  5.21, 4.60
SLVT share                         10.78%      9.58%
=================================  ==========  ==========

Run 08's clock figures were read with parasitics whose vias had no
resistance, so they are not listed (run record "Clock tree balance and supply
pins"). Run 08's drop figures are run 09's, on the same grid.

The crossings check, run here for the first time with entries for every
scheme, passes all listed crossings: the two reset synchronizers, the MBIST
start, the four-phase handshake of the register crossing and the data that
it holds. It still finds 1,479 clk registers in func that the raw ``rst_n``
reaches. Synthesis merged the reset synchronizer's scan bypass, which selects
``rst_n`` when ``tst_mode`` is high, into the reset logic of those registers.
With ``tst_mode`` at 0 in func and mbist the bypass passes nothing, and the
equivalence proof of the final netlist against the RTL holds, but the
structure keeps the path. A bypass cell that synthesis keeps is the fix, an
RTL change that was not made in this run.

The rtl check's RTL reader was stopped by the kernel three times, at 17.5 to
22 GB, while other groups shared the machine. ``make equiv`` proved the final netlist of
run 12 equal to the RTL in 64 s instead, with ``tst_scan_en`` at 0.

The layout group passed placement, grid, macros and power; its drop
analysis read 5.21% on VDD and 4.60% on VSS (run record "Static drop over the
macros"), and ASAP7 has no antenna rules.

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 5868 s
     fail rule/M8.S.1: 82 of 'Min. spacing between two M8' edges, when both edges are >= 80 nm : 40nm' at (81.15, 43.34) ...; stock blocks have none
     fail rule/V6.S.1-2-3: 48028 of 'Min. spacing between V6 : 45nm' at (100.51, 260.28) ...; stock blocks have none (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
     note: the deck ran on 146 of the die's 726 windows; --seed draws others

The DRC deck ran for the first time to the end. The V6 markers lie in the
standard-cell grid's via stacks from M2 to M9, whose connection has no cut
pitch, so pdngen sets the V6 cuts 34 nm apart. The M8 markers lie between
checkpoint banks 1 and 2, whose halos are 0.09 um apart: the strap between
them is too short to be drawn, and the crossings of both macros end a few
nanometres from each other. Both are fixes to the power grid script (a cut
pitch on the M2 to M9 connection, and crossings joined across short gaps),
which need a new run and were not made here.

The sign-off routing check passed 6 of 6 items in 7,827 s. The timing
group's clocks, sdc, constrained and exceptions checks had not finished when
this record was written.
