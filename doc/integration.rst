Vidalia-RCU integration notes
=============================

Vidalia-RCU is placed between the two cores of a pair, with core A to its west
and core B to its east. It is one flat ASAP7 block, ``vidalia_rcu``, with
``LANES`` = 4 check lanes per direction and 28 SRAM macros. Its ports and
protocol are specified in "Vidalia-RCU interface" and its design in
"Vidalia-RCU plan". The figures of the layout (size, timing, static drop,
scan chains and MBIST) are in the table of targets and measured results in the
README.

Views
-----

``make views`` builds the hand-off views from the final layout of the flow
into ``build/views/``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - content
   * - vidalia_rcu.gds
     - layout
   * - vidalia_rcu.lef
     - abstract with pins and blockages
   * - vidalia_rcu_slow.lib, vidalia_rcu_fast.lib
     - timing models at the slow (SS) and fast (FF) corner
   * - vidalia_rcu.v
     - scan-inserted netlist of the final layout
   * - vidalia_rcu.scan_chains
     - the 24 chains, each from ``tst_si[k]`` to ``tst_so[k]`` with its
       flops and lockup latches in shift order
   * - vidalia_rcu_slow.spef, vidalia_rcu_fast.spef
     - parasitics of the two corners
   * - vidalia_rcu_func.sdc, vidalia_rcu_shift.sdc, vidalia_rcu_mbist.sdc
     - constraints of each mode
   * - pins/west.txt, pins/east.txt, pins/south.txt
     - pin order of each edge

The kit has no layout for its SRAM macros, so the GDS holds them as empty
cells under their own names (fakeregfile_128x64, fakeregfile_64x64,
fakeram_256x128), and you merge the memory layouts in their place. The kit
also gives the macros one typical timing view, which both timing models use,
so macro arcs in the slow and fast models are estimates.

The collars have no file of their own. Every macro input passes exactly one
collar gate (an AO22 under the wrapper's ``u_collar`` instance), and the
wrapper instances with their MBIST macro numbers are listed in the interface,
section "Test ports and MBIST". At four lanes macro numbers 8 to 15 and 24 to
31 have no macro and read as zero.

Rules for the cores
-------------------

Both cores must keep the rules in the interface, section "Rules for the
cores". Rule 2 came with the change to four lanes and is repeated here,
because the credits do not enforce it:

   A group holds at most ``LANES`` records, four in this design, whatever
   number of credits the thread holds.

The unit returns up to eight leading credits in one cycle, for example while
a region comes back after a clear, so a thread often holds more credits than
a group may carry. A longer group is a protocol error, on which the pair
recovers, or stops if it is in its start phase. The rule is agreed with both
core teams together with the pin orders.

The unit's figures assume that a core sends a record in the cycle after its
credit at the earliest, and the cores' retire windows assume the verdict on
the pins 6 cycles after the trailing group.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - port
     - at the boundary
   * - clk
     - cluster clock, 714 ps (1.4 GHz at SS); in shift mode 10 ns. Inside
       the block its tree has at most 380 ps of insertion delay and 60 ps of
       skew, to match the cores' port flops.
   * - hclk
     - AHB-Lite fabric clock, 2.0 ns, asynchronous to clk; in shift mode
       10 ns
   * - rst_n
     - clk domain reset, active low, asynchronous
   * - hrst_n
     - hclk domain reset, active low, asynchronous
   * - tst_mbist_start
     - asynchronous, synchronized inside

Each reset passes a two-flop synchronizer on its own clock. Hold it low for at
least four cycles of that clock with the clock running. Either reset can be
asserted alone, and the interface, section "Resets", gives what each does.
The constraints bound each asynchronous input to one period of its clock from
the pin and check no hold on it.

Port timing
-----------

The external delays below are the share of the period used outside the
block, taken from the mean arrival of the clock at the block's registers.
They apply in the func and mbist modes. In shift mode every port gets 30% of
the 10 ns period.

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - ports
     - clock
     - external delay, input and output
   * - retire, restore, verdict (``X_ret_``, ``X_rst_``, ``X_vrd_``)
     - clk
     - 285 ps
   * - undo log, replay (``X_log_``, ``X_rpl_``)
     - clk
     - 355 ps
   * - RAS error (``ras_``)
     - clk
     - 390 ps
   * - AHB-Lite (``ahb_``)
     - hclk
     - 1.0 ns
   * - test controls and scan (``tst_``, except ``tst_mbist_start``)
     - clk
     - half the period, 357 ps

The constraints take every input as driven by BUFx2_ASAP7_75t_R, the clock
inputs by BUFx4_ASAP7_75t_R, and every output as loaded with 4 fF.

Pins and power
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - edge
     - layers
     - pins
   * - west
     - M4, M6
     - core A
   * - east
     - M4, M6
     - core B
   * - south
     - M5, M7
     - clocks, resets, AHB-Lite, RAS, test and scan

On each core edge the retire link's eight record slots enter in slot order
from north to south, with the verdict, restore, log and replay pins in the
south part. The pin-order files list the west and east edges from north to
south and the south edge from west to east. Signals route up to M7, and the
power straps are on M8 and M9.

The static drop limit of 3% per rail is this block's share, and the core-pair
level keeps its own, because the drops of the levels add.
