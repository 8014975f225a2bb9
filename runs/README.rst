Runs
====

Every run that decided something has a record in this folder. Figures are at
the slow corner (SS) unless a column says otherwise; WNS and TNS are of the
func mode, with the mbist mode in parentheses where it differs. Hold is the
fast corner's where the run loaded it. Overflow counts global-routing edges
without a free track. DRC is the router's count. Area is the standard-cell
area with the macros (16,479 um2).

.. list-table::
   :header-rows: 1
   :widths: 6 16 14 12 12 9 8 8 9 6

   * - record
     - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - RTL
   * - 01
     - first synthesis
     - synthesis
     - -97 (estimate)
     - 
     - 
     - 
     - 
     - 36,532
     - 2741d36
   * - 02
     - repair in both modes
     - placement
     - +16 (-143)
     - 0
     - 
     - 
     - 
     - about 41,000
     - before 2741d36
   * - 03
     - mask fan-out
     - placement
     - +12.4 (-205.9)
     - 0 (-34,399)
     - -0.1 (SS)
     - 
     - 
     - 41,195
     - 2741d36
   * - 03
     - mask copies
     - clock tree
     - +5.4 (-8.4)
     - 0 (-8.4)
     - -0.1 (SS)
     - 
     - 
     - 
     - d8d54cd
   * - 06
     - first routing
     - detailed route
     - 
     - 
     - 
     - 
     - 4,988
     - 
     - before 6ea7f81
   * - 07
     - whole sign-off
     - out of memory
     - 
     - 
     - 
     - 
     - 
     - 
     - before 6ea7f81
   * - 08
     - release candidate
     - GDS
     - +4.2 (-0.1)
     - 0 (-0.1)
     - +7.3
     - 0
     - 0
     - 45,998
     - b8f7ee6
   * - 09
     - port buffers
     - GDS
     - +2.2
     - 0
     - +9.1
     - 0
     - 0
     - 46,084
     - b8f7ee6
   * - 10
     - function checks
     - bench, mutants, coverage
     - 
     - 
     - 
     - 
     - 
     - 
     - b8f7ee6
   * - 11
     - clock tree balance, runs 10 to 12
     - GDS
     - +0.1 to +10.5 (+1.7)
     - 0
     - +4.7
     - 0
     - 0
     - 
     - b8f7ee6
   * - 12
     - static drop over the macros
     - drop analysis
     - 
     - 
     - 
     - 
     - 
     - 
     - b8f7ee6
   * - 13
     - release candidate, run 12
     - GDS, sign-off by group
     - +10.5 (+1.7)
     - 0
     - +4.7
     - 0
     - 0
     - 46,401
     - b8f7ee6
   * - 14
     - reset bypass, grid vias, SLVT tree (runs 14 and 15)
     - GDS
     - +1.9 (-0.2)
     - 0 (-0.2)
     - +7.0
     - 0
     - 0
     - 
     - fd7833a
   * - 15
     - release candidate, run 15
     - GDS, sign-off by group
     - +3.9 (-0.4)
     - 0 (-0.4)
     - +6.9
     - 0
     - 0
     - 45,435
     - fd7833a
   * - 16
     - four lanes, run 16, whole sign-off run16_whole (SIGNOFF PASS)
     - GDS, whole sign-off
     - +9.4 (flow); +15.9 (sign-off)
     - 0
     - +7.2 (flow); +7.1 (sign-off)
     - 0
     - 0
     - 18,557 (sign-off cell area)
     - 12c65af
   * - 17
     - release 1.0, run 17, ``make signoff`` from a clean clone (SIGNOFF PASS with ``--release``)
     - GDS, views, whole sign-off
     - +9.4 (flow); +15.9 (sign-off)
     - 0
     - +7.2 (flow); +7.1 (sign-off)
     - 0
     - 0
     - 18,557 (sign-off cell area)
     - 12c65af
   * - 18
     - release 1.0.1, run 18, ``make signoff`` from a clean clone of a302ce7 (SIGNOFF PASS with ``--release``, read-back PASS)
     - GDS, views, whole sign-off, read-back
     - +9.4 (flow); +15.9 (sign-off)
     - 0
     - +7.2 (flow); +7.1 (sign-off)
     - 0
     - 0
     - 18,557 (sign-off cell area)
     - 12c65af
   * - 19
     - release 1.1 ECO, run 19, ``eco/eco.tcl`` on the frozen release 1.0.1 database (54 cells added, none moved, resized or removed), sign-off groups with ``--record``
     - ECO, GDS, views, sign-off by groups, read-back
     - +9.4 (flow); +16.7 (sign-off)
     - 0
     - +7.2 (flow); +7.1 (sign-off)
     - 0
     - 0
     - 18,562 (sign-off cell area)
     - 12c65af and eco/release_1_1.patch
   * - 20
     - release 1.1, run 20, ``make signoff`` from a clean clone of 66d2b73 (SIGNOFF PASS of ``vidalia_rcu_eco`` with ``--release``, read-back PASS)
     - frozen database, ECO, GDS, views, whole sign-off, read-back
     - +9.4 (flow); +16.7 (sign-off)
     - 0
     - +7.2 (flow); +7.1 (sign-off)
     - 0
     - 0
     - 18,562 (sign-off cell area)
     - 12c65af and eco/release_1_1.patch
   * - 21
     - release 1.2 layout, run 21: the release 1.1 function and four RTL mends in ``rtl/``, a new layout run, whole sign-off run21_whole (SIGNOFF PASS) with ``--record``
     - GDS, views, whole sign-off
     - +12.4 (flow); +16.4 (sign-off)
     - 0
     - +7.0 (flow); +4.6 (sign-off)
     - 0
     - 0
     - 19,060 (sign-off cell area)
     - 3417782
   * - 22
     - core margin of 2.16 um in the frozen die (utilization 0.6229), run 22
     - final layout, flow gate
     - -13.9 (flow)
     - -67.8 (flow)
     - +7.1 (flow)
     - 0
     - 0
     -
     - 3417782
   * - 23
     - release 1.2, run 23, ``make signoff`` from a clean clone of e6f7cf7 (flow gate 10 of 10 twice, SIGNOFF PASS with ``--release``, read-back PASS)
     - GDS, views, flow gate, whole sign-off, read-back
     - +12.4 (flow); +16.4 (sign-off)
     - 0
     - +7.0 (flow); +4.6 (sign-off)
     - 0
     - 0
     - 19,060 (sign-off cell area)
     - 3417782
   * - 24
     - release 1.3 layout, run 24: RAS queues of 4 (8 for the recovery sequencer), starting utilization 0.6215, layout and timing sign-off run24_layout with ``--record``, function checks run24_bench
     - GDS, views, sign-off of every group
     - +5.1 (flow); +14.3 (sign-off)
     - 0
     - +7.2 (flow); +7.1 (sign-off)
     - 0
     - 0
     - 18,724 (sign-off cell area)
     - df2772e
   * - 25
     - release 1.3, run 25, ``make signoff`` from a clean clone of e4bf73b (flow gate 10 of 10 twice, SIGNOFF PASS with ``--release``, own checks with nothing pending, read-back PASS)
     - GDS, views, flow gate, whole sign-off, read-back
     - +5.1 (flow); +14.3 (sign-off)
     - 0
     - +7.2 (flow); +7.1 (sign-off)
     - 0
     - 0
     - 18,724 (sign-off cell area)
     - df2772e
