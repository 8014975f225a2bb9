# Vidalia-RCU MBIST mode

set sdc_dir [file dirname [info script]]

# Clocks
set clk_period 714
set hclk_period 2000
source [file join $sdc_dir vidalia_rcu_clocks.sdc]

# Test controls

# MBIST runs at speed with scan test mode off, so clock gates and reset synchronizers work normally.
set_case_analysis 0 [get_ports tst_mode]
# Scan shift is off during MBIST, so every scan flop takes its D input.
set_case_analysis 0 [get_ports tst_scan_en]
# tst_mbist_en changes only in a clk reset, so the collars select the MBIST controllers for the whole mode.
set_case_analysis 1 [get_ports tst_mbist_en]

# Port budgets
set retire_budget 285
set log_budget 355
set ras_budget 390
set ahb_budget 1000
set test_share 0.5
source [file join $sdc_dir vidalia_rcu_interface.sdc]
