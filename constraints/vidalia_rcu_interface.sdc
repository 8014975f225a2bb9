# Vidalia-RCU interface

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {clk hclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs -no_clocks]
set_load 4 [all_outputs]

# Mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set hclk_edge [at_mean_arrival hclk]

proc set_port_budget {edge budget patterns} {
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    if {[llength $inputs]} {
        set_input_delay {*}$edge -max $budget $inputs
        set_input_delay {*}$edge -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$edge -max $budget $outputs
        set_output_delay {*}$edge -min 0 $outputs
    }
}

# Core A and core B: retire, verdict and restore
set_port_budget $clk_edge $retire_budget {a_ret_* b_ret_* a_vrd_* b_vrd_* a_rst_* b_rst_*}

# Core A and core B: undo log and replay
set_port_budget $clk_edge $log_budget {a_log_* b_log_* a_rpl_* b_rpl_*}

# RAS error output
set_port_budget $clk_edge $ras_budget {ras_*}

# AHB-Lite slave
set_port_budget $hclk_edge $ahb_budget {ahb_*}

# Test controller
# tst_mbist_en changes only while the clk domain is in reset and every mode holds it by case analysis, so it has
# no budget.
set_port_budget $clk_edge [expr {$test_share * $clk_period}] {tst_mode tst_scan_en tst_si* tst_so* tst_mbist_done tst_mbist_fail}

# Asynchronous inputs
# The resets and tst_mbist_start keep no input delay: they are not sampled against a clock edge, so a bound from
# the pin replaces the budget.

# rst_n and tst_mbist_start change at any time and reach clk registers only through a two-stage synchronizer, so they are bounded to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n tst_mbist_start}]
# No hold check applies to rst_n and tst_mbist_start, since they are not sampled against clk.
set_false_path -hold -from [get_ports {rst_n tst_mbist_start}]
# hrst_n changes at any time and reaches hclk registers only through a two-stage synchronizer, so it is bounded to one hclk period.
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hrst_n]
# No hold check applies to hrst_n, since it is not sampled against hclk.
set_false_path -hold -from [get_ports hrst_n]

# Crossing between clk and hclk

# The AHB slave passes each access to the clk registers by a four-phase request and acknowledge with address and data held stable, so paths from clk to hclk need only a bound of one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The same bound holds for the request, address and write data from hclk to clk.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold between the two unrelated clocks has no meaning; every receiving register is a synchronizer or waits for one.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Hold from hclk to clk, for the same reason.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
