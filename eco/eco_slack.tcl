# Vidalia-RCU release 1.1 ECO slack

set flow_corners {slow fast}
source flow/setup.tcl
load_stage 6_final
foreach corner $flow_corners {
    read_spef -corner $corner $flow_dir/6_final.spef
}
report_corners eco_extracted

# Slack at the changed registers and the new one, against the start layout's
set before [open $flow_dir/reports/eco_slack_before.txt]
set after [open $flow_dir/reports/eco_slack_after.txt w]
puts $after "# register D pin, worst setup slack at SS and hold slack at FF in ps, functional mode, before and after"
set names [list {u_regs.count_clear$_SDFF_PP0_}]
set start {}
foreach line [split [read $before] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name setup hold
    lappend names $name
    dict set start $name [list $setup $hold]
}
close $before
set worst_setup 1e9
set worst_hold 1e9
foreach name $names {
    set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/D"]
    if {$pin eq ""} { error "eco: no D pin on $name" }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    lassign [expr {[dict exists $start $name] ? [dict get $start $name] : {- -}}] setup_before hold_before
    puts $after [format "%s %s %s %.1f %.1f" $name $setup_before $hold_before $setup $hold]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
}
close $after
puts [format "eco: %d registers, worst setup slack %.1f ps, worst hold slack %.1f ps, in %s" [llength $names] \
    $worst_setup $worst_hold $flow_dir/reports/eco_slack_after.txt]

# Worst paths of the whole block
report_checks -path_delay max -corner slow -group_path_count 3 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew}
report_checks -path_delay min -corner fast -format end -group_path_count 3
