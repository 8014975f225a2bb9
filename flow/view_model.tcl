# Vidalia-RCU timing model and abstract

set view_corner $::env(VIEW_CORNER)
set flow_corners $view_corner
source flow/setup.tcl
set view_dir $::env(VIEW_DIR)
read_db $flow_dir/6_final.odb
source $platform_dir/setRC.tcl

# Stop unless this corner's cells alone are loaded
# The SRAM macros have a typical view only, which every corner shares.
set scenes [lmap scene [sta::scenes] { $scene name }]
if {[llength $scenes] != 1 || [llength $flow_corners] != 1} {
    puts "FAIL views: the $view_corner model needs one corner loaded, but has scenes {$scenes}"
    exit 1
}
set pvt [dict get $corner_pvt $view_corner]
set foreign {}
foreach library [get_libs *] {
    set file [file tail [$library filename]]
    if {[lsearch -exact $sram_masters [file rootname $file]] < 0 && ![string match *_${pvt}_* $file]} {
        lappend foreign $file
    }
}
if {[llength $foreign]} {
    puts "FAIL views: the $view_corner model needs $pvt cells alone, but has [join $foreign {, }]"
    exit 1
}
puts "views: $view_corner model in scene $scenes with [llength [get_libs *]] libraries, all $pvt but the SRAM macros"

# Constraints without port drivers, against the built tree
set model_sdc $view_dir/model_sdc/vidalia_rcu_func.sdc
foreach file [glob $view_dir/model_sdc/*.sdc] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[string first set_driving_cell $text] >= 0} {
        puts "FAIL views: $file still sets a driving cell"
        exit 1
    }
}
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $view_dir/vidalia_rcu_$view_corner.spef
puts "views: constraints from $model_sdc, parasitics from $view_dir/vidalia_rcu_$view_corner.spef"

# Timing model of this corner alone
write_timing_model -library_name vidalia_rcu_$view_corner -cell_name $design_top $view_dir/vidalia_rcu_$view_corner.lib
puts "views: $view_dir/vidalia_rcu_$view_corner.lib"

# Abstract and netlist, once
if {$view_corner eq "slow"} {
    write_abstract_lef $view_dir/vidalia_rcu.lef
    write_verilog $view_dir/vidalia_rcu.v
    puts "views: $view_dir/vidalia_rcu.lef and $view_dir/vidalia_rcu.v"
}
