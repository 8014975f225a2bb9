# Clock latency and port timing

set views $::env(READBACK_VIEWS)
set corner $::env(READBACK_CORNER)
set out_dir $::env(READBACK_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# Open the facts file, times in ps from the clock's edge at its port
set facts [open $out_dir/latency_$corner.tsv w]
puts $facts "# Written by [file normalize [info script]]"

proc say {text} { puts "latency: $text"; flush stdout }
proc fact {args} { puts $::facts [join $args \t]; flush $::facts }

if {![dict exists {slow SS fast FF} $corner]} { error "READBACK_CORNER is '$corner', not slow or fast" }
set pvt [dict get {slow SS fast FF} $corner]

# Read the kit libraries of one corner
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
say "$corner corner: [llength $libraries] libraries"

# Link the netlist, then read the functional constraints and the parasitics
read_verilog $views/vidalia_rcu.v
link_design vidalia_rcu
set sdc $views/vidalia_rcu_func.sdc
read_sdc $sdc
read_spef $views/vidalia_rcu_$corner.spef
say "read $views/vidalia_rcu.v, $sdc and $views/vidalia_rcu_$corner.spef"

# Latency of a clock pin: the rising edge midway between earliest and latest
proc latency {pin} {
    set vertex [lindex [$pin vertices] 0]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late eq "NULL" || $early eq "NULL"} { return {} }
    list [sta::time_sta_ui [$early arrival]] [sta::time_sta_ui [$late arrival]]
}

# Measure the mean over the edge-triggered registers of each clock, macros left out
report_worst_slack -max > /dev/null
foreach clock {clk hclk} {
    set count 0
    set sums {0.0 0.0 0.0}
    set lowest 1e30
    set highest -1e30
    set macros 0
    set missing 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
            incr macros
            continue
        }
        set times [latency $pin]
        if {![llength $times]} {
            incr missing
            continue
        }
        lassign $times early late
        set middle [expr {($early + $late) / 2}]
        lassign $sums sum_early sum_late sum_middle
        set sums [list [expr {$sum_early + $early}] [expr {$sum_late + $late}] [expr {$sum_middle + $middle}]]
        set lowest [expr {min($lowest, $middle)}]
        set highest [expr {max($highest, $middle)}]
        incr count
    }
    if {!$count} { error "no register clock pin of $clock has an arrival" }
    lassign $sums sum_early sum_late sum_middle
    set mean [expr {$sum_middle / $count}]
    fact mean $clock $count $mean [expr {$sum_early / $count}] [expr {$sum_late / $count}] $lowest $highest $macros $missing
    say [format "%s: mean %.1f ps over %d registers (early %.1f, late %.1f, spread %.1f to %.1f), %d macro pins left out, %d without arrival" \
        $clock $mean $count [expr {$sum_early / $count}] [expr {$sum_late / $count}] $lowest $highest $macros $missing]
}

# Measure the reference pins that the constraints count the port budgets from
set channel [open $sdc]
set text [read $channel]
close $channel
set references [lsort -unique [regexp -all -inline {clocks \{\w+\}\] -m(?:ax|in) -add_delay -reference_pin \[get_pins \{[^\}]+\}} $text]]
foreach reference $references {
    regexp {clocks \{(\w+)\}.*get_pins \{([^\}]+)\}} $reference -> clock name
    if {[info exists seen($clock,$name)]} continue
    set seen($clock,$name) 1
    set times [latency [get_pins $name]]
    if {![llength $times]} { error "reference pin $name has no arrival" }
    lassign $times early late
    fact reference $clock $name [expr {($early + $late) / 2}] $early $late
    say [format "%s reference pin %s: %.1f ps (early %.1f, late %.1f)" $clock $name [expr {($early + $late) / 2}] $early $late]
}
if {![array size seen]} { fact reference none }

# Clock of a path from its tag ('... ^max clk ^ clk_src ...'), or empty
proc tag_clock {path} {
    if {[regexp {^\S+ \S+ [\^v](?:max|min) (\S+) [\^v] } [$path tag] -> clock]} { return $clock }
    return {}
}

# {clock {rise time fall time}} of the worst arrival at a vertex for one side
proc arrivals {vertex side} {
    set found {}
    foreach rf {rise fall} {
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
            set path [$paths next]
            set clock [tag_clock $path]
            if {$clock eq ""} continue
            set time [sta::time_sta_ui [$path arrival]]
            if {[dict exists $found $clock $rf]} {
                set time [expr {$side eq "max" ? max($time, [dict get $found $clock $rf]) : min($time, [dict get $found $clock $rf])}]
            }
            dict set found $clock $rf $time
        }
        $paths finish
    }
    return $found
}

# Pins that a port drives
# Time ports and clocks at these pins rather than at the port, because the SDC's driving cells stand for the
# top's own buffers, which the top counts itself.
proc port_loads {port} {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set loads {}
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        lappend loads [[$edges next] to_pin]
    }
    $edges finish
    return $loads
}

# Arrival of each clock's rising edge at the pins that its port drives
foreach clock {clk hclk} {
    set late {}
    set early {}
    foreach load [port_loads [get_ports $clock]] {
        set vertex [lindex [$load vertices] 0]
        set found [arrivals $vertex max]
        if {[dict exists $found $clock rise]} { lappend late [dict get $found $clock rise] }
        set found [arrivals $vertex min]
        if {[dict exists $found $clock rise]} { lappend early [dict get $found $clock rise] }
    }
    if {![llength $late] || ![llength $early]} { error "no arrival of $clock at the pins that its port drives" }
    fact clockport $clock [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

# Port timing against each clock
set outputs 0
set inputs 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in {clk hclk} || $direction ni {input output}} continue
    if {$direction eq "output"} {
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        set late [arrivals $vertex max]
        set early [arrivals $vertex min]
        foreach clock [lsort -unique [concat [dict keys $late] [dict keys $early]]] {
            set max none
            set min none
            if {[dict exists $late $clock]} { set max [tcl::mathfunc::max {*}[dict values [dict get $late $clock]]] }
            if {[dict exists $early $clock]} { set min [tcl::mathfunc::min {*}[dict values [dict get $early $clock]]] }
            fact out $name $clock $max $min
            incr outputs
        }
        continue
    }
    # Take an input's latest allowed arrival as arrival plus setup slack and its earliest as arrival less hold
    # slack, each the tightest over the pins that it drives, rise and fall.
    set latest {}
    set earliest {}
    foreach load [port_loads $port] {
        set vertex [lindex [$load vertices] 0]
        set late [arrivals $vertex max]
        set early [arrivals $vertex min]
        foreach rf {rise fall} {
            set slack [get_property $load slack_max_$rf]
            if {[string is double -strict $slack] && abs($slack) < 1e6} {
                dict for {clock times} $late {
                    if {![dict exists $times $rf]} continue
                    set value [expr {[dict get $times $rf] + $slack}]
                    if {![dict exists $latest $clock] || $value < [dict get $latest $clock]} { dict set latest $clock $value }
                }
            }
            set slack [get_property $load slack_min_$rf]
            if {[string is double -strict $slack] && abs($slack) < 1e6} {
                dict for {clock times} $early {
                    if {![dict exists $times $rf]} continue
                    set value [expr {[dict get $times $rf] - $slack}]
                    if {![dict exists $earliest $clock] || $value > [dict get $earliest $clock]} { dict set earliest $clock $value }
                }
            }
        }
    }
    foreach clock [lsort -unique [concat [dict keys $latest] [dict keys $earliest]]] {
        fact in $name $clock [expr {[dict exists $latest $clock] ? [dict get $latest $clock] : "none"}] \
            [expr {[dict exists $earliest $clock] ? [dict get $earliest $clock] : "none"}]
        incr inputs
    }
}
say "port timing: $outputs output and $inputs input records"

# Record the slew at every port
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    set slews [lmap property {slew_max_rise slew_min_rise slew_max_fall slew_min_fall} { get_property $port $property }]
    fact slew [get_full_name $port] $direction {*}$slews
}
say "port slews in $out_dir/latency_$corner.tsv"

close $facts
say "done"
