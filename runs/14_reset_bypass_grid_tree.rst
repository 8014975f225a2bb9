Reset bypass, grid vias and a faster tree
=========================================

Runs: ``make gds ir final-timing final-picture views``, 8 threads. Run 14 went
from synthesis with the RTL of commit fd7833a and the flow of commit d0e5eca;
run 15 restarted from the clock tree stage with the flow of commit 119c4dc.
Their final files were copied to build/run14 and build/run15.

Three misses of run 12 called for the changes:

- Crossings: synthesis had merged the reset synchronizer's scan bypass into
  the reset logic of 1,479 registers, so the raw ``rst_n`` reached them in the
  netlist. Commit fd7833a makes the bypass one instantiated AO22, like the
  collar gates, an RTL change after the freeze. The bench passed 16 of 16 on
  it (``signoff run --only lock,design,bench``).
- DRC, V6.S.1-2-3: the standard-cell grid's stacks from M2 to M9 had no cut
  pitch, and pdngen set their V6 cuts 34 nm apart. With ``-cut_pitch {0.078
  0.078}`` they stand 46 nm apart (read from the via parameters of the grid
  database); pdngen widens the V8 cuts of the same stacks to its own minimum
  (PDN-9520).
- DRC, M8.S.1: the M8 crossings over checkpoint banks 1 and 2 ended 10 nm
  apart, because the strap span between the two macros was too short to be
  drawn. Such a span is now drawn as part of the crossings; on run 12's
  floorplan the two pieces at (81.15, 43.34) are joined.

.. code-block:: text

   run 14, crossings (build/signoff/run14_crossings, 705 s)
   FAIL  crossings    10 of 11 items passed, 705 s
     fail pending/*: nothing fails under the pending row vidalia_rcu:crossings: remove the row

Every crossing of run 14 passes; only the open row was left to remove.

Run 14's clock tree came out later than run 12's. Before the ECO, on the
flow's extraction at SS, its latest sink was an SRAM clock at 418.4 ps
(run 12: 385.5 ps), and 9,921 of 43,405 sinks lay over 380 ps (run 12: 162).
The tree builder had put nine LVT buffers between the clock port and an
ungated register. The ECO's leaf balancing, which aligns every leaf to the
latest sink, then added 2,238 delay buffers. With LVT buffers the plan's
380 ps had no margin: two placements of nearly the same netlist gave
latest sinks 33 ps apart. Run 15 builds the tree of SLVT buffers (commit
119c4dc).

.. code-block:: text

   run 14  eco: round 1, clock sinks from 353.6 to 418.4 ps at SS, 1971 of 2681 leaf nets early
   run 14  eco: 2238 clock leaf delay buffers
   run 15  eco: round 1, clock sinks from 325.8 to 364.1 ps at SS, 1 of 3061 leaf nets early
   run 15  eco: 1 clock leaf delay buffers
   run 15  timing: 6_final func slow setup wns 3.9 tns 0.0, hold wns 19.9 tns 0.0
   run 15  timing: 6_final mbist slow setup wns -0.4 tns -0.4, hold wns 19.9 tns 0.0
   run 15  timing: 6_final func fast setup wns 131.3 tns 0.0, hold wns 6.9 tns 0.0

The SLVT share rose from 9.58% (run 12) to 15.89% of 180,862 cells (own
check, run 15), under the 28% allowed. The flow's own final timing of run 15
reads -0.4 ps in mbist at SS; run 12's flow read +1.7 ps where the sign-off
timing read +15.6 ps, and the sign-off figures of run 15 are in the run
record "Release candidate, run 15".

The floorplan check failed on run 15's placement: repair had put seven
inverters between chain 17's last flop and its output buffer, and the check
followed only eight cells. It now follows 64 (commit c155494) and
passes all 24 chains. ``make equiv`` proved run 15's routed netlist (71 s)
and final netlist (75 s) equal to the RTL with ``tst_scan_en`` at 0.
