Core margin, run 22
===================

Run 21 fills the frozen core (174.096 x 261.360 um) to a starting
utilization of 0.6280, where the floorplan check holds 0.62 within 0.005.
The die is frozen by the specification's limits (``die_area_um2`` at most
47,787), so run 22 tried a larger core in the same die: 2.16 um of margin on
every edge instead of 3.24 um at the north and south, a core of 174.096 x
263.520 um. Same RTL and settings as run 21 (commit 3417782 with that one
change in ``flow/floorplan.tcl``), ``build/run22/flow``.

.. code-block:: text

   floorplan: core 174.096 x 263.520 um, die 178.416 x 267.840 um, utilization 0.6229
   eco: round 1, clock sinks from 264.9 to 308.7 ps at SS, 57 of 1149 leaf nets early
   eco: 92 clock leaf delay buffers
   timing: 6_route func slow setup wns -2.8 tns -2.8, hold wns 18.8 tns 0.0
   timing: 6_final func slow setup wns -13.9 tns -67.8, hold wns 22.8 tns 0.0
   flow_gate: 6_route: 8 items passed, 2 failed

The worst path ran from ``a_ret_valid[1]`` (285 ps budget from the mean clk
arrival of 302.5 ps) to ``u_ingest_a.count_q[1]``, whose clock arrived at
243.8 ps, 58.7 ps before the mean, through a hold buffer. The clock tree of
this placement left 57 leaf nets early, and the ECO's delay buffers did not
bring the port registers back. Run 21's tree left none early.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 21
     - run 22
   * - starting utilization
     - 0.6280
     - 0.6229
   * - final setup at SS, flow extraction
     - +12.4 ps
     - -13.9 ps
   * - final hold at FF
     - +7.0 ps
     - +7.1 ps
   * - routed stage, flow gate
     - 10 of 10
     - 8 of 10

The floorplan check's pending row failed on run 22, because the utilization
item passed there (the check's bad-input case for a stale row). Release 1.2
keeps run 21's core, and ``signoff/pending`` lists the utilization with
this attempt. Not tried: other margins, or mending the port registers'
clock arrival in this placement.
