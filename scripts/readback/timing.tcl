# Vidalia-RCU view timing read-back

set views $::env(READBACK_VIEWS)
set corner $::env(READBACK_CORNER)
set mode $::env(READBACK_MODE)
set out_dir $::env(READBACK_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag ${mode}_$corner
set facts [open $out_dir/timing_$tag.tsv w]
puts $facts "# Written by [file normalize [info script]]"

proc say {text} { puts "timing: $text"; flush stdout }
proc fact {args} { puts $::facts [join $args \t]; flush $::facts }

if {![dict exists {slow SS fast FF} $corner]} { error "READBACK_CORNER is '$corner', not slow or fast" }
set pvt [dict get {slow SS fast FF} $corner]

# Read the kit libraries of one corner
# The SRAM macros have a typical view only, which both corners share.
set libraries {}
foreach vt {RVT LVT SLVT} {
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
    foreach group {AO OA SIMPLE} { lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${pvt}_nldm_211120.lib.gz }
    lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128} { lappend libraries $lib_dir/$macro.lib }
foreach library $libraries {
    if {![file readable $library]} { error "cannot read $library" }
    read_liberty $library
}
say "$corner corner, $mode mode: [llength $libraries] libraries ($pvt cells and the typical SRAM views)"
fact libraries [llength $libraries]

# Link the netlist
set netlist $views/vidalia_rcu.v
say "reading $netlist"
read_verilog $netlist
link_design vidalia_rcu
set instances [llength [get_cells *]]
say "$instances instances"
fact instances $instances

# Read the written constraints, then the parasitics
set sdc $views/vidalia_rcu_$mode.sdc
say "reading $sdc"
read_sdc $sdc
set spef $views/vidalia_rcu_$corner.spef
say "reading $spef"
read_spef $spef
foreach clock [all_clocks] {
    fact clock [get_name $clock] [get_property $clock period] [get_property $clock is_propagated]
}

# Turn on the checks that the sign-off also runs
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Worst path of a set of path ends
proc worst {side args} {
    set found {}
    set slack 1e30
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set value [get_property $end slack]
        if {$value < $slack} {
            set slack $value
            set found $end
        }
    }
    return $found
}

# Name of a path's clock, or a dash where an unclocked input starts it
proc clock_name {found property} {
    if {[catch {get_property $found $property} clock] || $clock in {"" NULL}} { return - }
    if {[catch {get_name $clock} name]} { return - }
    return $name
}

proc record {label side found} {
    if {$found eq ""} {
        fact path $label $side none
        say "$label $side: no constrained path"
        return
    }
    set start [get_full_name [get_property $found startpoint]]
    set end [get_full_name [get_property $found endpoint]]
    set launch [clock_name $found startpoint_clock]
    set capture [clock_name $found endpoint_clock]
    set slack [get_property $found slack]
    fact path $label $side $slack $launch $capture $start $end
    say [format "%s %s: slack %.1f ps, %s (%s) to %s (%s)" $label $side $slack $start $launch $end $capture]
}

# Worst setup and hold of the mode
set started [clock seconds]
record all setup [worst max]
record all hold [worst min]
say "search took [expr {[clock seconds] - $started}] s"

# Worst setup inside clk and across the crossing
record clk_to_clk setup [worst max -from [get_clocks clk] -to [get_clocks clk]]
set clk_registers [all_registers -clock clk]
record clk_registers setup [worst max -from $clk_registers -to $clk_registers]
record hclk_to_hclk setup [worst max -from [get_clocks hclk] -to [get_clocks hclk]]
record clk_to_hclk setup [worst max -from [get_clocks clk] -to [get_clocks hclk]]
record hclk_to_clk setup [worst max -from [get_clocks hclk] -to [get_clocks clk]]
record clk_to_clk hold [worst min -from [get_clocks clk] -to [get_clocks clk]]

# Bounds from the asynchronous inputs
foreach port {rst_n hrst_n tst_mbist_start} {
    record async_$port setup [worst max -from [get_ports $port]]
}

# Port paths of each group
set groups {
    retire {a_ret_* b_ret_* a_rst_* b_rst_* a_vrd_* b_vrd_*}
    log {a_log_* b_log_* a_rpl_* b_rpl_*}
    ras {ras_*}
    ahb {ahb_*}
    test {tst_mode tst_scan_en tst_si* tst_so* tst_mbist_en tst_mbist_done tst_mbist_fail}
}
dict for {group patterns} $groups {
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    fact ports $group [llength $inputs] [llength $outputs]
    foreach side {max min} label {setup hold} {
        if {[llength $inputs]} { record ${group}_in $label [worst $side -from $inputs] }
        if {[llength $outputs]} { record ${group}_out $label [worst $side -to $outputs] }
    }
}

# Feedthroughs from an input to an output
set through [worst max -from [all_inputs] -to [all_outputs]]
if {$through eq ""} {
    fact feedthrough none
    say "no path from an input port to an output port"
} else {
    record feedthrough setup $through
}

# Full reports of the worst paths
set report $out_dir/timing_$tag.rpt
set channel [open $report w]
puts $channel "Written by [file normalize [info script]], $mode mode, $corner corner"
close $channel
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -from [get_clocks clk] -to [get_clocks clk] -digits 1 >> $report
report_checks -path_delay max -from [get_clocks clk] -to [get_clocks hclk] -digits 1 >> $report
report_checks -path_delay max -from [get_clocks hclk] -to [get_clocks clk] -digits 1 >> $report
check_setup -verbose >> $report
say "reports in $report"

close $facts
say "done"
