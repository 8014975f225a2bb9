# Vidalia-RCU clock tree

set flow_corners {slow fast}
source flow/setup.tcl
load_stage 4_place
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock nets
# The tree builder would give the macros a tree of their own, balanced apart from the registers around them.
# Their pins leave the nets for the build and join the register tree behind it.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend sram_clock_pins [list $iterm $net]
        $iterm disconnect
    }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off the tree"

# Register tree
estimate_parasitics -placement
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx24_ASAP7_75t_L -max_skew 50

# Nets of a clock tree that reach registers
proc tree_leaves {net} {
    set leaves {}
    set nets [list $net]
    for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
        set next_nets {}
        foreach current $nets {
            set has_sink 0
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    lappend next_nets [[$inst getFirstOutput] getNet]
                } else {
                    set has_sink 1
                }
            }
            if {$has_sink} { lappend leaves $current }
        }
        set nets $next_nets
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Give each SRAM a clock buffer of its own, one level above the nearest leaf
# A macro clock pin loads 25 fF, as much as fifty flops, so a leaf that took it on would run late. A buffer
# fed from the net above the leaf buffers brings the macro's clock about when the leaves reach their registers.
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set index 0
foreach entry $sram_clock_pins {
    lassign $entry iterm net
    set box [$iterm getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set source $net
    set best_distance -1
    foreach leaf [tree_leaves $net] {
        set driver [net_driver $leaf]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
        lassign [$driver getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set source [[$driver findITerm A] getNet]
            set best_distance $distance
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
    set output [odb::dbNet_create $block "sram_clock_$index"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
}
detailed_placement
puts "cts: $index SRAM clock buffers"

# Constraints against the built tree
# Port budgets count from the registers' mean clock arrival, which the SDC finds once the tree is built.
set ::clock_tree_built 1
read_sdc constraints/vidalia_rcu_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# Setup at both corners, MBIST mode first
set_case_analysis 1 [get_ports tst_mbist_en]
repair_timing -setup
set_case_analysis 0 [get_ports tst_mbist_en]
repair_timing -setup

# Hold with the test controls free
# Scan shift and MBIST paths exist only with tst_scan_en or tst_mbist_en set, so hold is repaired over all modes
# at once. The fast corner binds. The 5 ps margin covers the difference between estimated and extracted wires.
set test_controls [get_ports {tst_mode tst_scan_en tst_mbist_en}]
unset_case_analysis $test_controls
repair_timing -hold -hold_margin 5
set_case_analysis 0 $test_controls

detailed_placement
check_placement
report_corners 5_cts

save_stage 5_cts
write_def $flow_dir/5_cts.def
write_verilog $flow_dir/5_cts.v
