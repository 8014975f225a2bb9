First routing and pin access at the macro edges
===============================================

Run: ``make route`` on an RTL snapshot between commits d8d54cd and 6ea7f81,
8 threads.

The first detailed routing ended with 4,988 router violations and 52 wiring
faults. They sat at the macro pin edges, where every fakeregfile and fakeram
pin lies on M4 between the macro's own M4 supply rails, and on the macro grid:
781 V8 cut-spacing and 60 M8 minimum-step markers.

The flow now keeps M5 off the 44 macro pin columns, so the router reaches
each pin from below, and builds the macro grid with the cut pitches that
the deck wants (M6 to M7 and M8 to M9). The next routing, and every one since,
ended with no violation:

.. code-block:: text

   route: M5 kept off 44 macro pin columns
   [INFO DRT-0199]   Number of violations = 663.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.

=========================  ==========  ======
figure                     before      after
=========================  ==========  ======
router violations          4,988       0
check_wiring faults        52          not run
=========================  ==========  ======

Global routing leaves about 1,300 gcell edges over their adjusted capacity,
all with free tracks, so no edge overflows.
