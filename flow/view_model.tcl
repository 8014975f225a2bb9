# Vidalia-RCU timing model and abstract

set view_corner $::env(VIEW_CORNER)
set flow_corners $view_corner
source flow/setup.tcl
set view_dir $::env(VIEW_DIR)
read_db $flow_dir/6_final.odb
source $platform_dir/setRC.tcl

# Stop unless this corner's cells alone are loaded
# The SRAM macros have a typical view only, which every corner shares.
set scenes [lmap scene [sta::scenes] { $scene name }]
if {[llength $scenes] != 1 || [llength $flow_corners] != 1} {
    puts "FAIL views: the $view_corner model needs one corner loaded, but has scenes {$scenes}"
    exit 1
}
set pvt [dict get $corner_pvt $view_corner]
set foreign {}
foreach library [get_libs *] {
    set file [file tail [$library filename]]
    if {[lsearch -exact $sram_masters [file rootname $file]] < 0 && ![string match *_${pvt}_* $file]} {
        lappend foreign $file
    }
}
if {[llength $foreign]} {
    puts "FAIL views: the $view_corner model needs $pvt cells alone, but has [join $foreign {, }]"
    exit 1
}
puts "views: $view_corner model in scene $scenes with [llength [get_libs *]] libraries, all $pvt but the SRAM macros"

# Constraints without port drivers, against the built tree
set model_sdc $view_dir/model_sdc/vidalia_rcu_func.sdc
foreach file [glob $view_dir/model_sdc/*.sdc] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[string first set_driving_cell $text] >= 0} {
        puts "FAIL views: $file still sets a driving cell"
        exit 1
    }
}
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $view_dir/vidalia_rcu_$view_corner.spef
puts "views: constraints from $model_sdc, parasitics from $view_dir/vidalia_rcu_$view_corner.spef"

# Timing model of this corner alone, as the writer gives it
# The writer applies the constraints' derates to the input setup and hold arcs, but writes the clock-to-output
# arcs and the clock tree arcs without them. flow/view_model_derate.py scales those arcs afterwards by the ratios
# measured below, so that the finished model carries the block's derate on every arc.
set raw_dir $view_dir/model_raw
file mkdir $raw_dir
write_timing_model -library_name vidalia_rcu_$view_corner -cell_name $design_top $raw_dir/vidalia_rcu_$view_corner.lib
puts "views: $raw_dir/vidalia_rcu_$view_corner.lib as written"

# Earliest and latest arrival at every output from each clock's rising edge, over rise and fall, from
# report_arrival: a {port {clock {early late}}} dictionary
proc output_arrivals {} {
    set found {}
    foreach port [get_ports -filter "direction == output" *] {
        set name [get_full_name $port]
        with_output_to_variable text { report_arrival -digits 4 $port }
        foreach line [split [string trim $text] "\n"] {
            if {![regexp {^\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+) f (-?[\d.]+):(-?[\d.]+)$} $line -> clock \
                    rise_early rise_late fall_early fall_late]} {
                puts "FAIL views: cannot read the arrival line '$line' of $name"
                exit 1
            }
            dict set found $name $clock [list [expr {min($rise_early, $fall_early)}] [expr {max($rise_late, $fall_late)}]]
        }
    }
    return $found
}

# Earliest and latest register clock-pin arrival of each clock's rising edge, from report_clock_latency: the
# first 'latency' line after the clock's 'rise -> rise' line
proc clock_latencies {} {
    with_output_to_variable text { report_clock_latency -digits 4 }
    set found {}
    set clock {}
    set rising 0
    foreach line [split $text "\n"] {
        if {[regexp {^Clock (\S+)$} $line -> clock]} {
            set rising 0
        } elseif {[string trim $line] eq "rise -> rise"} {
            set rising 1
        } elseif {$rising && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $line -> early late]} {
            dict set found $clock [list $early $late]
            set rising 0
        }
    }
    foreach clock {clk hclk} {
        if {![dict exists $found $clock]} {
            puts "FAIL views: report_clock_latency gives no early and late latency of $clock:\n$text"
            exit 1
        }
    }
    return $found
}

set derated [dict create output [output_arrivals] clock [clock_latencies]]
foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $kind
    set_timing_derate -late 1.0 $kind
}
set_timing_derate -early 1.0 -cell_delay $typical_only_cells
set_timing_derate -late 1.0 -cell_delay $typical_only_cells
set underated [dict create output [output_arrivals] clock [clock_latencies]]

set ratios [open $raw_dir/derate_$view_corner.tsv w]
puts $ratios "# Derated and underated arrivals of the $view_corner corner, written by flow/view_model.tcl"
puts $ratios "# kind\tname\tclock\tside\tderated ps\tunderated ps"
set count 0
dict for {port clocks} [dict get $derated output] {
    dict for {clock times} $clocks {
        if {![dict exists $underated output $port $clock]} {
            puts "FAIL views: $port has an arrival from $clock only with the derates on"
            exit 1
        }
        foreach side {min max} derated_time $times underated_time [dict get $underated output $port $clock] {
            puts $ratios "output\t$port\t$clock\t$side\t$derated_time\t$underated_time"
        }
        incr count
    }
}
foreach clock {clk hclk} {
    foreach side {min max} derated_time [dict get $derated clock $clock] underated_time [dict get $underated clock $clock] {
        puts $ratios "clock\t$clock\t$clock\t$side\t$derated_time\t$underated_time"
    }
}
close $ratios
puts "views: $count output arrivals and the clock latencies with and without the derates in $raw_dir/derate_$view_corner.tsv"

# Abstract and netlist, once
if {$view_corner eq "slow"} {
    write_abstract_lef $view_dir/vidalia_rcu.lef
    write_verilog $view_dir/vidalia_rcu.v
    puts "views: $view_dir/vidalia_rcu.lef and $view_dir/vidalia_rcu.v"
}
