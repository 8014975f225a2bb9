# Vidalia-RCU timing report

# A routed stage is timed at both corners on its extracted parasitics, earlier ones at the slow corner on
# placement estimates.
if {[info exists ::env(REPORT_SPEF)]} {
    set flow_corners {slow fast}
}
source flow/setup.tcl
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
load_stage $stage $mode
if {[info exists ::env(REPORT_SPEF)]} {
    foreach corner $flow_corners {
        read_spef -corner $corner $::env(REPORT_SPEF)
    }
    set parasitics "extracted parasitics"
    report_corners $stage
} else {
    estimate_parasitics -placement
    set parasitics "placement parasitics"
}
file mkdir $flow_dir/reports
set report $flow_dir/reports/${stage}_$mode.txt

# Summary
set summary [open $report w]
puts $summary "stage $stage, mode $mode, corners $flow_corners, $parasitics"
puts $summary [format "setup wns %.1f ps" [sta::worst_slack -max]]
puts $summary [format "setup tns %.1f ps" [sta::total_negative_slack -max]]
puts $summary [format "hold wns %.1f ps" [sta::worst_slack -min]]
close $summary

# Clock skew once the tree is built
if {[info exists ::clock_tree_built]} {
    report_clock_skew >> $report
}

# Worst paths, design area and electrical checks
report_worst_slack -max >> $report
report_tns >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew input_pins} -digits 1 >> $report
report_checks -path_delay min -group_path_count 2 -digits 1 >> $report
puts "report: $report"
