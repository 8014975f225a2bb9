# Vidalia-RCU routing

source flow/setup.tcl
load_stage 5_cts
file mkdir $flow_dir/reports

# Global route
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $flow_dir/reports/6_route_congestion.rpt
estimate_parasitics -global_routing

# Setup on global routes, MBIST mode first
set_case_analysis 1 [get_ports tst_mbist_en]
repair_timing -setup
set_case_analysis 0 [get_ports tst_mbist_en]
repair_timing -setup
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Detailed route to M7
detailed_route -output_drc $flow_dir/reports/6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_wiring

save_stage 6_route
write_def $flow_dir/6_route.def
write_verilog $flow_dir/6_route.v
