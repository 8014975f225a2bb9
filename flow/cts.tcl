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
# The tree is built of SLVT buffers. In LVT, placements that differ only by a gate reached 372.8 ps (run 12,
# sign-off parasitics) and 418 ps (run 14, the flow's extraction) at SS, against the 380 ps that the plan
# allows; a few thousand SLVT buffers move the SLVT share by under two points of the 28% allowed.
estimate_parasitics -placement
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -root_buf BUFx24_ASAP7_75t_SL -max_skew 50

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
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set index 0
set sram_clock_buffers {}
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
    lappend sram_clock_buffers [list $buffer $iterm]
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

# Bring the SRAM clocks to the registers' earliest arrival
# Fed one level above a leaf, a macro clock arrives up to 110 ps before the latest register at SS, more than
# the 60 ps of skew that the plan allows over registers and macro clock pins together. Delay buffers go in
# front of each SRAM's clock buffer, one a round, until its arrival at SS is no earlier than the earliest
# register's. The macro read paths give up that time, and the paths into the macros gain it.
# The database escapes the brackets of bus names, and the timer's names have none.
proc sta_pin_name {iterm} {
    return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc late_arrival {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} { error "no pin $pin_name" }
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} { error "no clock arrival at $pin_name" }
    return [sta::time_sta_ui [$path arrival]]
}
proc register_arrival_range {} {
    set low 1e9
    set high -1e9
    foreach pin [all_registers -clock clk -clock_pins] {
        # The timer counts the macros as registers too
        if {[dict exists $::sram_pin_names [get_full_name $pin]]} continue
        set vertex [lindex [$pin vertices] 0]
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$path eq "NULL"} continue
        set arrival [sta::time_sta_ui [$path arrival]]
        if {$arrival < $low} { set low $arrival }
        if {$arrival > $high} { set high $arrival }
    }
    return [list $low $high]
}
set sram_pin_names {}
foreach entry $sram_clock_buffers {
    lassign $entry head iterm
    dict set sram_pin_names [sta_pin_name $iterm] 1
}
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delay_count 0
for {set round 1} {$round <= 16} {incr round} {
    lassign [register_arrival_range] register_low register_high
    set sram_low 1e9
    set sram_high -1e9
    set early {}
    foreach entry $sram_clock_buffers {
        lassign $entry head iterm
        set arrival [late_arrival [sta_pin_name $iterm]]
        if {$arrival < $sram_low} { set sram_low $arrival }
        if {$arrival > $sram_high} { set sram_high $arrival }
        if {$arrival < $register_low} { lappend early $entry }
    }
    puts [format "cts: round %d, registers %.1f to %.1f ps, SRAM clocks %.1f to %.1f ps, %d early" \
        $round $register_low $register_high $sram_low $sram_high [llength $early]]
    if {![llength $early]} break
    set kept {}
    foreach entry $sram_clock_buffers {
        lassign $entry head iterm
        if {$entry in $early} {
            set source [[$head findITerm A] getNet]
            set delay [odb::dbInst_create $block $delay_master "sram_clock_delay_$delay_count"]
            set output [odb::dbNet_create $block "sram_clock_delay_net_$delay_count"]
            [$head findITerm A] disconnect
            [$delay findITerm A] connect $source
            [$delay findITerm Y] connect $output
            [$head findITerm A] connect $output
            lassign [$head getLocation] head_x head_y
            $delay setLocation $head_x $head_y
            $delay setPlacementStatus PLACED
            incr delay_count
            set entry [list $delay $iterm]
        }
        lappend kept $entry
    }
    set sram_clock_buffers $kept
    estimate_parasitics -placement
}
puts "cts: $delay_count SRAM clock delay buffers"
detailed_placement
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
