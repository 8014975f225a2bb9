# Clock tree insertion delay and skew

set insertion_limit 380.0
set skew_limit 60.0
# How far a register on a port path may be clocked from its clock's mean arrival, the port budgets'
# reference: 5% of the period or 30 ps, whichever is more, as the sign-off clocks check bars it on ASAP7
set port_share 0.05
set port_least 30.0

proc run_check {} {
    global insertion_limit skew_limit port_share port_least
    set corner $::env(CLOCK_TREE_CORNER)
    set input $::env(CLOCK_TREE_INPUT)
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
    set lib_dir $platform_dir/lib/NLDM
    if {![dict exists {slow SS fast FF} $corner]} { error "CLOCK_TREE_CORNER is '$corner', not slow or fast" }
    set corner_code [dict get {slow SS fast FF} $corner]
    if {![file readable $input]} { error "cannot read $input" }

    # Libraries of the corner
    # The SRAM macros have one view, which serves both corners.
    puts "clock_tree: $corner corner ($corner_code libraries)"
    foreach vt {RVT LVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_code}_nldm_220123.lib
        foreach group {AO OA SIMPLE} {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_code}_nldm_211120.lib.gz
        }
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_code}_nldm_220122.lib.gz
    }
    foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128} {
        read_liberty $lib_dir/$macro.lib
    }

    # Routed layout
    puts "clock_tree: reading $input"
    if {[string match *.odb $input]} {
        read_db $input
    } else {
        set lef_dir $platform_dir/lef
        read_lef $lef_dir/asap7_tech_1x_201209.lef
        foreach vt {R L SL} {
            read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
        }
        foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128} {
            read_lef $lef_dir/$macro.lef
        }
        read_def $input
    }

    # Functional constraints against the built tree
    set ::clock_tree_built 1
    read_sdc constraints/vidalia_rcu_func.sdc
    set_propagated_clock [all_clocks]

    # Take off the OCV derates
    # The targets bound the tree as built, so both arrivals come from the corner's own delays.
    foreach kind {-cell_delay -net_delay} {
        set_timing_derate -early 1.0 $kind
        set_timing_derate -late 1.0 $kind
    }

    # Parasitics of the sign-off run
    # An extraction here would leave the vias without resistance, which the sign-off extraction gives them, and
    # read the insertion delay about 130 ps short at SS.
    if {![info exists ::env(CLOCK_TREE_SPEF)] || $::env(CLOCK_TREE_SPEF) eq ""} { error "CLOCK_TREE_SPEF is not set" }
    if {![file readable $::env(CLOCK_TREE_SPEF)]} { error "cannot read $::env(CLOCK_TREE_SPEF)" }
    puts "clock_tree: reading $::env(CLOCK_TREE_SPEF)"
    read_spef $::env(CLOCK_TREE_SPEF)

    # Sinks of clk: register clock pins and macro clock pins
    set sinks [all_registers -clock clk -clock_pins]
    set macro_pins {}
    foreach cell [get_cells -quiet -filter "ref_name =~ fake*" *] {
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] in {clk wclk rclk}} { lappend macro_pins $pin }
        }
    }
    puts "clock_tree: [llength $sinks] register clock pins and [llength $macro_pins] macro clock pins on clk"
    # Expect two clock pins on each two-port macro (two slack macros a lane and direction, eight banks) and
    # one on each of the four log macros
    set rtl_file [open rtl/vidalia_rcu.sv]
    set found [regexp {parameter\s+int\s+LANES\s*=\s*(\d+)} [read $rtl_file] -> lanes]
    close $rtl_file
    if {!$found} { error "no LANES parameter in rtl/vidalia_rcu.sv" }
    set two_port [expr {4 * $lanes + 8}]
    set expected [expr {2 * $two_port + 4}]
    if {[llength $macro_pins] != $expected} {
        error "found [llength $macro_pins] macro clock pins, not the $expected of $two_port two-port and 4 single-port macros"
    }
    if {[llength $sinks] < 1000} { error "only [llength $sinks] register clock pins on clk" }

    # Latest and earliest arrival of the rising edge at every sink
    report_worst_slack -max
    set report_dir [expr {[info exists ::env(CLOCK_TREE_REPORTS)] ? $::env(CLOCK_TREE_REPORTS) : "build/clock_tree"}]
    file mkdir $report_dir
    set report_path $report_dir/arrivals_$corner.txt
    set report [open $report_path w]
    puts $report "# sink latest_ps earliest_ps, $corner corner, rising edge of clk"
    set latest_max -1e9
    set latest_min 1e9
    set earliest_min 1e9
    set unclocked {}
    foreach pin [concat $sinks $macro_pins] {
        set name [get_full_name $pin]
        set vertex [lindex [$pin vertices] 0]
        set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
        set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
        if {$late eq "NULL" || $early eq "NULL"} {
            lappend unclocked $name
            continue
        }
        set latest [expr {[sta::time_sta_ui [$late arrival]]}]
        set earliest [expr {[sta::time_sta_ui [$early arrival]]}]
        puts $report [format "%s %.1f %.1f" $name $latest $earliest]
        if {$latest > $latest_max} {
            set latest_max $latest
            set latest_pin $name
        }
        if {$latest < $latest_min} { set latest_min $latest }
        if {$earliest < $earliest_min} {
            set earliest_min $earliest
            set earliest_pin $name
        }
    }
    close $report
    puts "clock_tree: arrivals at every sink written to $report_path"
    if {[llength $unclocked]} { error "[llength $unclocked] sinks have no clock arrival, such as [lrange $unclocked 0 2]" }

    set clocked [every_register_clocked]
    set passed [expr {[port_skew $corner] && $clocked}]

    # Judge insertion delay and skew
    set skew [expr {$latest_max - $earliest_min}]
    puts [format "clock_tree: latest %.1f ps at %s" $latest_max $latest_pin]
    puts [format "clock_tree: earliest %.1f ps at %s" $earliest_min $earliest_pin]
    puts [format "clock_tree: spread of the latest arrivals %.1f ps" [expr {$latest_max - $latest_min}]]
    set insertion_ok [expr {$latest_max <= $insertion_limit}]
    set skew_ok [expr {$skew <= $skew_limit}]
    puts [format "%s insertion_delay_%s: %.1f ps (limit %.0f)" [expr {$insertion_ok ? "PASS" : "FAIL"}] \
        $corner $latest_max $insertion_limit]
    puts [format "%s skew_%s: %.1f ps, latest less earliest (limit %.0f)" [expr {$skew_ok ? "PASS" : "FAIL"}] \
        $corner $skew $skew_limit]
    return [expr {$insertion_ok && $skew_ok && $passed}]
}

proc is_macro_pin {pin} { string match fake* [get_property [get_cells -of_objects $pin] ref_name] }

# Latency of a register clock pin: the rising edge's arrival midway between earliest and latest
proc latency {pin} {
    set vertex [lindex [$pin vertices] 0]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late eq "NULL" || $early eq "NULL"} { return "" }
    expr {([sta::time_sta_ui [$late arrival]] + [sta::time_sta_ui [$early arrival]]) / 2}
}

# Registers on port paths: those that capture a clocked path from an input (set_max_delay paths aside), and
# those that start a path to an output with an output delay. Each clock's mean is over its registers, macros
# left out.
proc port_skew {corner} {
    global port_share port_least
    set inputs {}
    foreach port [all_inputs] {
        set pin [sta::get_port_pin $port]
        if {![sta::is_clock_src $pin]} { lappend inputs $pin }
    }
    set at_ports {}
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 10000000] {
        if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
            dict set at_ports [get_full_name [[$end target_clk_path] pin]] 1
        }
    }
    set outputs {}
    foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 10000000] {
        if {[$end is_output_delay] && ![sta::is_clock [$end pin]]} { lappend outputs [$end pin] }
    }
    if {[llength $outputs]} {
        foreach pin [get_fanin -to $outputs -flat -startpoints_only] { dict set at_ports [get_full_name $pin] 1 }
    }
    puts "clock_tree: [dict size $at_ports] pins on port paths at the $corner corner"
    if {![dict size $at_ports]} { error "no register found on a port path" }
    set passed 1
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set bar [expr {max($port_share * [get_property $clock period], $port_least)}]
        set times {}
        foreach pin [all_registers -clock $name -clock_pins] {
            if {[is_macro_pin $pin]} continue
            set time [latency $pin]
            if {$time eq ""} { error "register clock pin [get_full_name $pin] of $name has no arrival" }
            dict set times [get_full_name $pin] $time
        }
        if {[dict size $times] < 2} { error "$name reaches [dict size $times] registers" }
        set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
        set worst -1
        set over 0
        set counted 0
        dict for {pin time} $times {
            if {![dict exists $at_ports $pin]} continue
            incr counted
            set off [expr {abs($time - $mean)}]
            if {$off > $bar} { incr over }
            if {$off > $worst} {
                set worst $off
                set worst_pin $pin
                set worst_time $time
            }
        }
        if {!$counted} {
            puts [format "clock_tree: %s, mean %.1f ps over %d registers, none on a port path" $name $mean [dict size $times]]
            continue
        }
        set ok [expr {$worst <= $bar}]
        if {!$ok} { set passed 0 }
        puts [format "%s port_skew_%s_%s: %.1f ps from the mean %.1f ps at %s (%.1f ps); %d of %d port registers over %.1f ps" \
            [expr {$ok ? "PASS" : "FAIL"}] $corner $name $worst $mean $worst_pin $worst_time $over $counted $bar]
    }
    return $passed
}

# Every register and macro clock pin is reached by a clock (a pin that no clock reaches has no arrival to judge)
proc every_register_clocked {} {
    set unclocked {}
    set count 0
    foreach pin [all_registers -clock_pins] {
        incr count
        if {![llength [get_property $pin clocks]]} { lappend unclocked [get_full_name $pin] }
    }
    set ok [expr {$count > 0 && ![llength $unclocked]}]
    puts [format "%s clocked: %d of %d register clock pins reached by no clock%s" [expr {$ok ? "PASS" : "FAIL"}] \
        [llength $unclocked] $count [expr {[llength $unclocked] ? ", such as [lrange $unclocked 0 2]" : ""}]]
    return $ok
}

if {[catch run_check passed]} {
    puts "FAIL clock_tree: $passed"
    exit 1
}
exit [expr {!$passed}]
