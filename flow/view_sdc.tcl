# Vidalia-RCU constraints of one mode against the built tree

set mode $::env(VIEW_MODE)
source flow/setup.tcl
load_stage 6_final $mode
write_sdc $::env(VIEW_DIR)/vidalia_rcu_$mode.sdc
puts "views: $::env(VIEW_DIR)/vidalia_rcu_$mode.sdc"
