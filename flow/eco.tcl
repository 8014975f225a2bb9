# Vidalia-RCU timing ECO on the routed design

set flow_corners {slow fast}
source flow/setup.tcl
load_stage 6_route
set block [ord::get_db_block]

# Extracted parasitics of the routed design
foreach corner $flow_corners {
    read_spef -corner $corner $flow_dir/6_route.spef
}
report_corners 6_route_extracted

# Cells and pin counts before the repair
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pin_counts {}
foreach net [$block getNets] {
    dict set pin_counts [$net getName] [llength [$net getITerms]]
}

global_route -start_incremental

# Bring the early clock leaves within the skew window
# On the extracted wires, a few leaf nets of the register tree reach their registers more than 40 ps before
# the tree's latest sink at SS, where the plan allows 60 ps of skew. Each leaf net whose earliest sink
# arrives more than clock_window before the latest gets a delay buffer in front of its driver, one a round.
# The estimates before routing rank the leaves differently, so this is done here.
set clock_window 38.0
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
proc clock_leaves {} {
    # Earliest late arrival at SS of each net that feeds register or macro clock pins, and the latest of all
    set leaves {}
    set latest -1e9
    foreach pin [all_registers -clock clk -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$path eq "NULL"} continue
        set arrival [sta::time_sta_ui [$path arrival]]
        if {$arrival > $latest} { set latest $arrival }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {![dict exists $leaves $net] || $arrival < [dict get $leaves $net]} {
            dict set leaves $net $arrival
        }
    }
    return [list $leaves $latest]
}
set leaf_delays 0
for {set round 1} {$round <= 3} {incr round} {
    lassign [clock_leaves] leaves latest
    set early {}
    set earliest 1e9
    dict for {net arrival} $leaves {
        if {$arrival < $earliest} { set earliest $arrival }
        if {$arrival < $latest - $clock_window} { lappend early $net }
    }
    puts [format "eco: round %d, clock sinks from %.1f to %.1f ps at SS, %d of %d leaf nets early" \
        $round $earliest $latest [llength $early] [dict size $leaves]]
    if {![llength $early]} break
    foreach net $early {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} continue
        set input NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set input $iterm }
        }
        if {$input eq "NULL"} continue
        set source [$input getNet]
        set delay [odb::dbInst_create $block $delay_master "clock_leaf_delay_$leaf_delays"]
        set output [odb::dbNet_create $block "clock_leaf_delay_net_$leaf_delays"]
        $output setSigType CLOCK
        $input disconnect
        [$delay findITerm A] connect $source
        [$delay findITerm Y] connect $output
        $input connect $output
        lassign [$driver getLocation] x y
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        incr leaf_delays
    }
}
puts "eco: $leaf_delays clock leaf delay buffers"

# Slew and load limits with the test controls free
set test_controls [get_ports {tst_mode tst_scan_en tst_mbist_en}]
unset_case_analysis $test_controls
repair_design
set_case_analysis 0 $test_controls

# Setup, MBIST mode first
# Paths within 10 ps of the period are repaired too, so that the block leaves some slack to the sign-off's
# extraction, which differed from this one by a few picoseconds either way.
set_case_analysis 1 [get_ports tst_mbist_en]
repair_timing -setup -setup_margin 10
set_case_analysis 0 [get_ports tst_mbist_en]
repair_timing -setup -setup_margin 10

# Hold with the test controls free, at the fast corner
unset_case_analysis $test_controls
repair_timing -hold -hold_margin 5
set_case_analysis 0 $test_controls

# Legal places for new and resized cells only
# Every other cell is locked for the legalizer, so that the routed wires around it stay valid.
set locked {}
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        incr changed_cells
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
puts "eco: $changed_cells cells new or resized"

# Remove the wires of the touched nets
set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [llength [$net getITerms]]}]
    foreach iterm [$net getITerms] {
        if {$changed} break
        set inst [$iterm getInst]
        set inst_name [$inst getName]
        if {![dict exists $masters $inst_name] || [dict get $masters $inst_name] ne [[$inst getMaster] getName]} {
            set changed 1
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
puts "eco: wires of $touched nets removed"

# Route the touched nets
global_route -end_incremental
detailed_route -output_drc $flow_dir/reports/6_final_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# Filler cells
# Each threshold voltage has its own fillers. Decap cells are left out, since cells added after routing can
# break the spacing to wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Every cell on the supply nets
# Cells that the scan and clock scripts create by database calls have no supply until global_connect joins
# them, and a supply net marked dont_touch would stop that.
set unjoined {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { lappend unjoined [$inst getName] }
    }
}
if {[llength $unjoined]} {
    error "eco: [llength $unjoined] supply pins on no net, such as [lrange $unjoined 0 2]"
}
puts "eco: every supply pin is on its net"

save_stage 6_final
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v
