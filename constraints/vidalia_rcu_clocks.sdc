# Vidalia-RCU clocks and derates

# Cluster clock
create_clock -name clk -period $clk_period [get_ports clk]

# Fabric clock, asynchronous to clk
create_clock -name hclk -period $hclk_period [get_ports hclk]

# Uncertainty
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate of the cells.
set typical_only_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $typical_only_cells
set_timing_derate -late 1.10 -cell_delay $typical_only_cells
