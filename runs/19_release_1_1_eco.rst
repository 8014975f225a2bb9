Release 1.1 ECO, run 19
=======================

Run 19 is the ECO's first layout run: ``eco/eco.tcl`` on the frozen final
database of release 1.0.1, rebuilt in the working build from commit 2df45e3
with the checksums of release 1.0.1 (``6_final.def`` f65c4076, ``6_final.v``
0b106e90), then the ECO's extraction, slack, GDS and views, and the sign-off
groups of ``signoff/vidalia_rcu_eco.toml`` run group by group with
``--record``. The script of this run is the one of commit 4841bd6. Two
earlier passes of the same script during its writing decided its last two
steps, and are described below.

.. code-block:: text

   make gds (frozen, 8 threads): 6_final.def f65c4076, 6_final.v 0b106e90
   eco/eco.tcl, 8 threads: 1 min 40 s
   eco: count clear register on clock net clknet_leaf_278_clk
   eco: count clear register stitched at the end of chain 13, after u_slack_ab.lane_written[1][1][1]$_DFFE_PP_
   eco: 54 cells added and placed, no start cell moved or resized
   eco: 110 nets with changed pins, listed in build/eco/flow/reports/eco_changed_nets.txt
   router: 17, 5, 1, 1, 1 and 0 violations in its iterations
   eco: chain 13 has 1112 flops; chains of 1111 to 1112 flops written to build/eco/flow/scan_chains.txt
   equiv: PASS in 24 s (ECO netlist against the resynthesized patched RTL)

The patch
---------

The resynthesized patched RTL has 90,001 cells and 26,676 registers,
against 89,987 and 26,675 for release 1.0.1, and its new register is
``u_regs.count_clear$_SDFF_PP0_``. The ECO adds 54 cells, all RVT, and
removes, moves or resizes none. Places are the lower-left corners in um.

.. list-table::
   :header-rows: 1
   :widths: 34 22 12 32

   * - cells
     - master
     - place
     - function
   * - ``u_regs.count_clear$_SDFF_PP0_``
     - SDFHx1
     - 59.9, 68.8
     - the clear pulse, on err_clear's leaf ``clknet_leaf_278_clk``; QN is
       the inverted clear
   * - ``eco_count_clear_next_gate``
     - AND5x1
     - 59.3, 69.4
     - its D: write, request, reset and the two address terms
   * - ``eco_addr_7_6_2_zero_gate``, ``eco_addr_5_4_3_one_gate``,
       ``eco_addr_5_4_3_zero_gate``
     - AND3x1, NOR3x1, AND3x1
     - 59.2 to 59.6, 51.6 to 52.1
     - address terms, beside the address registers
   * - ``eco_not_err_count_gate``, ``eco_reg_err_gate``
     - NAND2x1, AND2x2
     - 61.3, 7.3; 61.6, 6.8
     - OKAY for the ERR_COUNT write (``reg_err``)
   * - ``eco_id_access_gate``, ``eco_not_id_access_inverter``,
       ``eco_read_bit0_gate``, ``eco_read_bit1_gate``
     - AND4x1, INVx1, AND2x2, AO21x2
     - 62.5 to 62.7, 65.1 to 65.6; 61.3, 11.9
     - ID version 2: read bit 0 falls and bit 1 rises on a read of offset 0
   * - ``eco_count_clear_inverter``, ``eco_count_clear_buffer_near``,
       ``eco_count_clear_buffer_far``
     - INVx2, BUFx4, BUFx4
     - 59.1 to 59.7, 68.8 to 69.9
     - the clear for the event gates and the 36 count registers; the far
       buffer feeds the high byte of the uncorrectable half in the south
       band
   * - ``eco_clear_event_gate_0``, ``_1``
     - AND4x1
     - 63.6, 72.9; 63.6, 64.5
     - raw event of each half in the clear's cycle
   * - ``eco_count_0_low_0_gate``, ``eco_count_1_low_0_gate``
     - AO21x2
     - 63.2, 72.9; 64.0, 65.1
     - each low byte's bit 0: old next state, or the raw event in the
       clear's cycle
   * - ``eco_count_H_F_gate`` for the 34 other count bits and flags
     - AND2x2
     - 54.2 to 65.7, 9.4 to 75.6
     - old next state and the inverted clear
   * - ``eco_scan_in_buffer``, ``eco_scan_out_buffer``
     - BUFx2, BUFx4
     - 96.4, 96.9; 59.5, 69.7
     - the scan nets from chain 13's last flop and to ``tst_so[13]``'s
       output buffer

The 110 nets with changed pins are 54 new nets (the 39 new D nets and 15
others) and 56 nets of the start layout: the 39 old D nets of the changed
registers, the six address registers' QN nets, the class register's QN net,
the outputs of the inverters that give request, write, valid and class,
branches of the reset tree, ``err_clear``'s clock leaf and scan enable net,
and the last scan net of chain 13. The sign-off's frozen check counts 113
nets rerouted, the router having moved three neighbours.

``build/eco/flow/6_eco_area.png`` (``eco/area_picture.py``) shows the new
cells in red over the start layout; its small copy is
``runs/19_eco_area.png``.

.. image:: 19_eco_area.png

Two passes before this one
--------------------------

The first pass stopped in the chain tracing: repair had put inverter pairs
(``rebuffer*`` INVx1) on some flops' QN nets, through which the scan path
runs. The tracing now passes inverters as well as buffers, and the chain
file's polarity comes from the netlist trace of the chain view.

The second pass routed clean but missed timing on the flow's extraction:

.. code-block:: text

   timing: eco_extracted func slow setup wns -79.4 tns -233.2, hold wns 16.9 tns 0.0
   tst_so[13] (output): u_regs.count_clear$_SDFF_PP0_/QN fanout 4, 29.3 fF, slew 461.6 ps,
       then output17333 BUFx2 at 117.7, 7.8; slack -79.4 ps
   u_regs.reg_rdata[1] D: from u_ahb.reg_addr[3] (hclk-to-clk bound 714 ps), QN 13.9 fF and slew 177 ps,
       slack 138.8 ps before the ECO and 0.1 ps after
   u_ras.g_count[1].low[5] D: slack 94.4 ps before and 42.2 ps after

The new register's QN drove the 120 um scan net to chain 13's output buffer
itself, which also slowed its functional loads. The address gates stood at
their loads in the south band and the centre, so the address registers' QN
nets reached 55 um further, and the event gate and clear buffer of the
uncorrectable half stood at its first register, in the south band. The run
of this record has a buffer on each scan net beside its driver, the address
gates beside the address registers, each event gate at its half's low byte,
and both clear buffers beside the new register, one for the count registers
near it and one for those in the south band.

Slack of the touched paths
--------------------------

Worst setup slack at SS and hold slack at FF at the D pin of each changed
register, in the func mode, on the flow's extraction of the start layout and
of the ECO layout (``build/eco/flow/reports/eco_slack_before.txt`` and
``eco_slack_after.txt``, written by ``eco/eco.tcl`` and
``eco/eco_slack.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 14 12

   * - register
     - setup before
     - setup after
     - hold before
     - hold after
   * - ``u_regs.count_clear`` (new)
     - 
     - 314.6
     - 
     - 53.9
   * - ``u_regs.reg_err``
     - 161.3
     - 103.2
     - 112.6
     - 145.3
   * - ``u_regs.reg_rdata[0]``
     - 149.1
     - 95.7
     - 55.7
     - 69.4
   * - ``u_regs.reg_rdata[1]``
     - 138.8
     - 85.1
     - 47.9
     - 62.3
   * - ``u_ras.g_count[1].low[5]``, the worst count register
     - 94.4
     - 57.4
     - 49.5
     - 62.5
   * - all 36 count registers
     - 94.4 to 363.8
     - 57.4 to 319.6
     - 44.0 to 72.8
     - 55.9 to 81.6

The block's worst paths do not pass the new cells, and the flow's figures of
the whole block equal those of the start layout:

.. code-block:: text

   start layout:  6_final func slow setup wns 9.4, hold wns 16.9; fast setup wns 154.8, hold wns 7.2
   ECO layout:    eco_extracted func slow setup wns 9.4, hold wns 16.9; fast setup wns 154.8, hold wns 7.2

Sign-off groups
---------------

The groups ran separately on the ECO's files, each folder under
``build/eco/signoff/``: ``layout`` and ``function`` with ``--record``, which
wrote the first rows of ``vidalia_rcu_eco`` into ``runs/signoff.csv`` (the
function groups read the patched copy through ``-D src``, whose files equal
``make eco-src``'s), ``decks`` once the GDS was built, and ``sdc`` with
``--record`` for the four constraint audits. DRC and LVS first failed in the
layout run because the ECO's GDS was not yet built; they passed in their own
run.

.. code-block:: text

   layout:    PASS size 2/2, structure 7/7, placement 4/4, crossings 10/10, frozen 7/7, grid 7/7, equiv 6/6,
              macros 15/15, electrical 19/19, parasitics 3/3, corners 14/14, slack 54/54, rtl 7/7, routing 6/6
   decks:     PASS lvs 7/7, drc 3/3
   function:  PASS lock, design 14/14, bench 16/16, coverage 3/3, gatesim 24/24, power 4/4, mutants 2/2, ir 2/2
   frozen:    cells_added=54 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=113
   figures:   setup_slack_ns=0.01671 hold_slack_ns=0.007067 synth_cells=89973 cell_area_um2=18562
              wire_length_um=1.2317e+06 power_mw=283.26; drop 2.3491% VDD, 2.3664% VSS
   coverage:  lines 99.484% (1,543 of 1,551), branches 98.943% (468 of 473)
   mutants:   29 of 30 and 18 of 20; survivors 31, 94 and 95, as in release 1.0.1

Against release 1.0.1 (run 18), worst setup at SS rose from +15.9 to +16.7
ps on the same path (``b_ret_rec[83]`` to ``u_ingest_b.parity_error_q[0]``),
hold stayed +7.1 ps, and the drop, power and bench figures are unchanged. The
hclk-to-clk bound, which the new read bit 1 path now sets, fell from +94.4 to
+78.4 ps.

The release faults ran once from a scratch copy of the configuration with
``release = false`` (``--only faults``, since ``--release`` takes no
``--only``), and all nine were caught: the six own-check faults on the ECO
build, ``model_underated`` on its views, ``ras_fatal_reset`` under the
patch, and ``eco_half_uncleared``, which the limits run failed on
``g_clear_check[1].a_count_clear``.

Own checks and read-back
------------------------

``make eco-checks`` on the layout run's parasitics passed every check: four-
state with 27 outputs known after reset, the shift simulation through all 24
chains of the ECO netlist (chain 13: 1,112 flops, bits out true), collars 28
of 28, SLVT 7.94% of 118,306 cells, pins, clock tree (insertion 297.4 ps and skew 47.1 ps at SS, 195.7 and 31.9 ps at FF) and
the floorplan check on the ECO's final DEF. ``make eco-readback`` against the
layout run's reports passed all five reads, the written SDCs within 9.3 ps of
the sign-off (hclk-to-clk setup 69.1 against 78.4 ps, func setup at SS 12.4
against 16.7 ps). ``make eco-equiv`` passed in 24 s, and the same proof
against release 1.0.1's RTL (``make eco-rtl-equiv``) failed as it must, the
checker finding no relation between the changed registers (exit 2, no proof).

After these runs, a hand-made change of the patched RTL in a scratch copy,
a clear that leaves the high byte's full flag set, passed the bench, because
the limits run counted only five events after the clear and the flag shows
only once the low byte passes 0xFF. The limits run now counts 300 events
after the clear (in the patch of the release commit), and the same change
fails it (``ERR_COUNT 000000ff, expected 0000016c``). Bench, coverage and
mutants were run again on that patch with ``--record``.

A local ``.ci/run`` of commit e9fb35e in a fresh clone with an empty ``HOME``
passed in 21 min 8 s, with two sign-off runs and a read-back beside it on the
machine.
