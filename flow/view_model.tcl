# Vidalia-RCU timing model and abstract

set corner $::env(VIEW_CORNER)
set flow_corners $corner
source flow/setup.tcl
set view_dir $::env(VIEW_DIR)
read_db $flow_dir/6_final.odb
source $platform_dir/setRC.tcl

# Constraints without port drivers, against the built tree
set ::clock_tree_built 1
read_sdc $view_dir/model_sdc/vidalia_rcu_func.sdc
set_propagated_clock [all_clocks]
read_spef $view_dir/vidalia_rcu_$corner.spef

# Timing model of this corner alone
write_timing_model -library_name vidalia_rcu_$corner -cell_name $design_top $view_dir/vidalia_rcu_$corner.lib
puts "views: $view_dir/vidalia_rcu_$corner.lib"

# Abstract and netlist, once
if {$corner eq "slow"} {
    write_abstract_lef $view_dir/vidalia_rcu.lef
    write_verilog $view_dir/vidalia_rcu.v
    puts "views: $view_dir/vidalia_rcu.lef and $view_dir/vidalia_rcu.v"
}
