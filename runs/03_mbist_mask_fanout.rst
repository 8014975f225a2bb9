MBIST write-mask fan-out
========================

Run: ``make place place-reports`` on commit 2741d36, 8 threads.

The mbist mode missed by 206 ps at placement (TNS -34,399 ps). Every failing
path ran from one wrapper register to 64 macro pins:

.. code-block:: text

   Startpoint: u_slack_ba.g_lane[7].u_sram_hi.bist_mask$_DFF_P_
   Endpoint: u_slack_ba.g_lane[7].u_sram_hi.u_macro
     9   20.8  324.2  162.4  248.1 ^ _167873_/Y (NAND2x1_ASAP7_75t_R)
    15   71.5  151.7  165.5  419.9 ^ rebuffer22351/Y (BUFx8_ASAP7_75t_R)
   ...
                            -205.9   slack (VIOLATED)

Synthesis had folded the collar of all 64 mask bits into one NAND2, and the
repair built a chain of buffers behind it. The fix, commit d8d54cd, gives each wrapper one pattern and mask register per eight collar
gates. The next placement (RTL with the fix) missed mbist by 19.1 ps, and the
clock tree stage by 8.4 ps.

======================  ==========  ==========
figure                  before      after
======================  ==========  ==========
mbist WNS, placement    -205.9 ps   -19.1 ps
mbist TNS, placement    -34,399 ps  -159.6 ps
func WNS, placement     +12.4 ps    +12.6 ps
======================  ==========  ==========
