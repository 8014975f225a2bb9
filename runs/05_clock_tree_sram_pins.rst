SRAM clock pins on the register tree
====================================

Runs: ``make cts cts-reports`` on earlier snapshots of the RTL, 8 threads.

Built as one tree, the clock builder put the 44 SRAM clock pins on a macro
tree of their own, about 150 ps earlier than the registers, so every macro
read path lost that much. The flow now disconnects the SRAM clock pins before
the tree and hangs them on the register tree after it.

=====================================================  =========  =====
where the SRAM clock pins hang                         func WNS   kept
=====================================================  =========  =====
on the nearest leaf buffer                             -136 ps    no
on a buffer of their own, fed one level above a leaf   +3.0 ps    yes
=====================================================  =========  =====

With that, the clock tree stage gave func +5.4 ps and mbist -8.4 ps at SS,
insertion 350 to 382 ps and a tree skew of 32.5 ps. Fast-corner hold was not
checked in this run.
