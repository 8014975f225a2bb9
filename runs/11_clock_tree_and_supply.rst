Clock tree balance and supply pins
==================================

Runs: ``make gds ir final-timing final-picture views`` on the frozen RTL
(commit b8f7ee6), 8 threads, from synthesis. Run 10 used the flow of commit
040b362, run 11 a flow between 040b362 and 966bdef, and run 12 the flow of
966bdef. Each run's final files were copied to build/run10, build/run11 and
build/run12.

Run 08 missed the 60 ps skew because the SRAM clock pins, each on a buffer of
its own fed one level above a leaf, arrived up to 110 ps before the latest
register. The clock tree stage now puts delay buffers in front of every SRAM
clock buffer whose macro clock, by the placement estimate at SS, arrives
before the earliest register (26 to 32 buffers).

The check of run 10 read 259.8 ps of insertion with its own extraction of
the routed wires. The sign-off run's parasitics read 396.8 ps on the same
layout, because the sign-off extraction gives every via its resistance. The
check now takes the sign-off run's SPEF and fails without one.

On the sign-off parasitics, what was left of the skew came from a few leaf
nets that reached their registers early, while the latest sinks were the
gated branches of the checkpoint queues. Run 11 balanced the leaves on global
routes and added 1,542 delay buffers, which made the routed skew worse: the
estimates rank the leaves differently from the extracted wires. Run 12 does
it in the ECO stage on the extracted wires instead, with 137 buffers in three
rounds.

.. code-block:: text

   eco: round 1, clock sinks from 337.1 to 385.5 ps at SS, 101 of 2659 leaf nets early
   eco: round 3, clock sinks from 345.0 to 385.5 ps at SS, 6 of 2659 leaf nets early
   eco: 137 clock leaf delay buffers
   PASS insertion_delay_slow: 372.8 ps (limit 380)
   PASS skew_slow: 58.8 ps, latest less earliest (limit 60)
   PASS insertion_delay_fast: 233.7 ps (limit 380)
   PASS skew_fast: 42.5 ps, latest less earliest (limit 60)

===================================  ==========  ==========  ==========
figure                               run 10      run 11      run 12
===================================  ==========  ==========  ==========
insertion at SS                      396.8 ps    373.0 ps    372.8 ps
skew at SS                           58.7 ps     65.5 ps     58.8 ps
skew at FF                                       40.0 ps     42.5 ps
func, mbist WNS at SS (flow's own)   +0.1, +0.1  +1.6, -1.2  +10.5, +1.7
hold WNS at FF (flow's own)          +7.1 ps     +7.7 ps     +4.7 ps
===================================  ==========  ==========  ==========

Runs 10 and 12 were measured on the sign-off parasitics, run 11 on the
flow's own SPEF, which read run 10 within 8 ps of the sign-off's. Skew is the
latest arrival less the earliest, each from its own analysis, so it holds
about 15 ps of early against late delay on the common trunk; the spread of
the latest arrivals alone was 41.1 ps at SS on run 12. Both figures at SS
have little margin.

The sign-off drop analysis of run 10 stopped on 118 cells whose supply pins
were on no net: the lockup latches and the SRAM clock and delay buffers,
which the scripts create by database calls. Placement had marked every port
net dont_touch after buffering the ports, VDD and VSS among them, and
global_connect skips such nets. Supply nets are now left out, and the ECO
stage fails if any supply pin is on no net. Run 10's layout was rejoined for
the power and drop runs (build/run10b).
