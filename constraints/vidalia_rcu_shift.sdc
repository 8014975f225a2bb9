# Vidalia-RCU scan shift mode

set sdc_dir [file dirname [info script]]

# Clocks
set clk_period 10000
set hclk_period 10000
source [file join $sdc_dir vidalia_rcu_clocks.sdc]

# Test controls

# Scan test mode opens every clock gate and bypasses the reset synchronizers during shift.
set_case_analysis 1 [get_ports tst_mode]
# Shift holds scan enable high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports tst_scan_en]
# MBIST is off during scan shift and tst_mbist_en changes only in a clk reset, so the collars pass the functional
# memory ports.
set_case_analysis 0 [get_ports tst_mbist_en]

# Port budgets, 30% of the shift period on every port
set retire_budget [expr {0.3 * $clk_period}]
set log_budget [expr {0.3 * $clk_period}]
set ras_budget [expr {0.3 * $clk_period}]
set ahb_budget [expr {0.3 * $hclk_period}]
set test_share 0.3
source [file join $sdc_dir vidalia_rcu_interface.sdc]
