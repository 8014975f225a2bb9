# Vidalia-RCU constraints of one mode against the built tree
#
# The port budgets count from a reference register pin that the constraints choose at their mean clock arrival.
# The sign-off chooses it on its own extraction, so this session reads the final layout's parasitics of both
# corners before the constraints: the chosen pin is the one nearest the mean at both corners.

set mode $::env(VIEW_MODE)
set view_dir $::env(VIEW_DIR)
set flow_corners {slow fast}
source flow/setup.tcl
read_db $flow_dir/6_final.odb
foreach corner $flow_corners {
    set spef $view_dir/vidalia_rcu_$corner.spef
    if {![file readable $spef]} {
        puts "FAIL views: cannot read $spef"
        exit 1
    }
    read_spef -corner $corner $spef
    puts "views: $corner parasitics from $spef"
}
set ::clock_tree_built 1
read_sdc constraints/vidalia_rcu_$mode.sdc
set_propagated_clock [all_clocks]
set path $view_dir/vidalia_rcu_$mode.sdc
write_sdc $path.new

# Name the script and the layout above the writer's own header. With both corners loaded, the writer names the
# slow library on each driving cell and repeats the macros' derates once a corner: the library is taken off, so
# that the file serves either corner, and a repeated derate line is kept once.
set channel [open $path.new]
set written [read $channel]
close $channel
set text {}
set seen {}
set unnamed 0
set repeated 0
foreach line [split $written "\n"] {
    if {[regsub {^(set_driving_cell) -library \S+ } $line {\1 } line]} {
        incr unnamed
    }
    if {[string match "set_timing_derate *" $line]} {
        if {[dict exists $seen $line]} {
            incr repeated
            continue
        }
        dict set seen $line 1
    }
    append text $line "\n"
}
set text [string range $text 0 end-1]
puts "views: library taken off $unnamed driving cells, $repeated repeated derate lines left out"
set channel [open $path w]
puts $channel "# Vidalia-RCU $mode mode constraints, written by flow/view_sdc.tcl from $flow_dir/6_final.odb, with the"
puts $channel "# reference pins of the port budgets chosen on the parasitics of $view_dir/vidalia_rcu_slow.spef and _fast.spef"
puts -nonewline $channel $text
close $channel
file delete $path.new
set references {}
foreach line [split $text "\n"] {
    if {[regexp {get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}} $line -> clock pin]} {
        dict set references $clock $pin 1
    }
}
foreach clock {clk hclk} {
    if {![dict exists $references $clock]} {
        puts "FAIL views: no port budget of $clock counts from a reference pin in $path"
        exit 1
    }
    puts "views: $clock budgets count from [join [dict keys [dict get $references $clock]] {, }]"
}
puts "views: $path"
