# Vidalia-RCU placement

source flow/setup.tcl
source flow/scan.tcl
load_stage 3_pdn

# First global placement
global_placement -timing_driven -routability_driven -density 0.60

# Scan chains by location
stitch_scan_chains $flow_dir/scan_chains.txt

# Legal placement
detailed_placement
check_placement

# Port buffers and design rules with the test controls free
# The functional mode holds tst_mode, tst_scan_en and tst_mbist_en constant, and repair then leaves the nets
# behind them (scan enable, scan data, MBIST controls) unbuffered; they are freed for this step alone.
# Every port that switches gets a buffer of its own, which sign-off asks for.
set test_controls [get_ports {tst_mode tst_scan_en tst_mbist_en}]
unset_case_analysis $test_controls
buffer_ports
# Each port net then joins its port to its buffer alone; later repairs must not hang gates on it.
# The clock ports stay free for the tree builder, and the supply nets for the global connections of cells
# added later.
set port_nets 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getName] in {clk hclk}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    $net setDoNotTouch 1
    incr port_nets
}
puts "place: $port_nets port nets kept as buffered"
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_controls

# Setup at the slow corner, MBIST mode first
# The MBIST mode differs from the functional one only in tst_mbist_en, so its repair switches that one value.
# The collar controls are constant in the functional mode and get no repair there.
set_case_analysis 1 [get_ports tst_mbist_en]
repair_timing -setup
set_case_analysis 0 [get_ports tst_mbist_en]
repair_timing -setup
detailed_placement
check_placement

save_stage 4_place
write_def $flow_dir/4_place.def
write_verilog $flow_dir/4_place.v
