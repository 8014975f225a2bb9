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

# Slew and load limits with the test controls free
set test_controls [get_ports {tst_mode tst_scan_en tst_mbist_en}]
unset_case_analysis $test_controls
repair_design
set_case_analysis 0 $test_controls

# Setup, MBIST mode first
set_case_analysis 1 [get_ports tst_mbist_en]
repair_timing -setup
set_case_analysis 0 [get_ports tst_mbist_en]
repair_timing -setup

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

save_stage 6_final
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v
