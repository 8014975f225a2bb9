# Vidalia-RCU routing

set flow_corners {slow fast}
source flow/setup.tcl
load_stage 5_cts
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $flow_dir/reports

# Keep M5 off the macro pin columns
# The macro pins sit 24 nm from the macro's own M4 supply rails. Where an M5 track crosses a pin column, the
# router drops a V4 onto the pin and the via's M4 end breaks the spacing to the rail, so a blockage over each
# column makes every pin be entered along its own M4 track.
set m5 [[ord::get_db_tech] findLayer M5]
set reach [expr {round(0.06 * $dbu)}]
set columns 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set x0 {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        if {$x0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        } else {
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
    }
    if {$x0 eq ""} continue
    odb::dbObstruction_create $block $m5 [expr {$x0 - $reach}] $y0 [expr {$x1 + $reach}] $y1
    incr columns
}
puts "route: M5 kept off $columns macro pin columns"

# Global route
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $flow_dir/reports/6_route_congestion.rpt
estimate_parasitics -global_routing
report_corners 6_global

# Slew and load limits on global routes, with the test controls free
# The tst_mode net reaches every clock gate across the die, and its slew is only seen once it is routed.
set test_controls [get_ports {tst_mode tst_scan_en tst_mbist_en}]
unset_case_analysis $test_controls
repair_design
set_case_analysis 0 $test_controls

# Setup on global routes, MBIST mode first
# Detailed routing took up to 9.2 ps from the global-route slack (mbist at SS, +2.2 to -7.0 ps), so repair
# aims 10 ps above zero. The functional pass neither sizes down nor swaps Vt, because those moves, made for
# that mode alone, gave back 50 ps of the MBIST pass on paths that tst_mbist_en slows.
set_case_analysis 1 [get_ports tst_mbist_en]
repair_timing -setup -setup_margin 10
set_case_analysis 0 [get_ports tst_mbist_en]
repair_timing -setup -setup_margin 10 -skip_size_down -skip_vt_swap

# Hold with the test controls free, at the fast corner
unset_case_analysis $test_controls
repair_timing -hold -hold_margin 5
set_case_analysis 0 $test_controls

detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_corners 6_repaired

# Detailed route to M7
detailed_route -output_drc $flow_dir/reports/6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# Antenna rules
# The ASAP7 technology LEF has no antenna rules, so this check has nothing to judge and reports so.
check_antennas -report_file $flow_dir/reports/6_route_antenna.rpt

save_stage 6_route
write_def $flow_dir/6_route.def
write_verilog $flow_dir/6_route.v
