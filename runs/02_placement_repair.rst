Placement repair in both functional modes
=========================================

Runs: ``make place place-reports`` on earlier snapshots of the RTL (about
127,000 cells), 8 threads; figures at SS with placement parasitics.

The first placement repaired timing in the func mode only. The mbist mode then
missed by 265 ps, because the MBIST broadcast registers and the collars were
never repaired: with ``tst_mbist_en`` held at 0 by case analysis the timer
sees no path through them.

==============================================================  =========  ==========  =====
idea                                                            func WNS   mbist WNS   kept
==============================================================  =========  ==========  =====
repair in func only                                             -3.8 ps    -265 ps     no
test controls free for design-rule repair, then mbist and func  +16 ps     -143 ps     yes
``repair_design -pre_placement``                                -2.5 ps    -361 ps     no
``set_max_fanout 16``                                           +6.3 ps    -180 ps     no
no case analysis during timing repair                           -234 ps    -240 ps     no
==============================================================  =========  ==========  =====

The remaining mbist miss was one NAND2 driving all 64 write-mask pins of a
slack macro through a chain of four BUFx8 (see "MBIST write-mask fan-out").
