# Pin layers and stretches

set pin_layers {M4 M5 M6 M7}
# Pins snap to their layer's track, so a pin may stand up to a track pitch outside its stretch
set span_tolerance 0.1

proc report_item {item passed detail} {
    puts [format "%s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
    if {!$passed} { incr ::failures }
}

proc um {value} { expr {double($value) / $::dbu} }

proc run_checks {} {
    global dbu pin_layers span_tolerance
    set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
    set def_path $::env(PINS_DEF)
    if {![file readable $def_path]} { error "cannot read $def_path" }
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128} {
        read_lef $lef_dir/$macro.lef
    }
    puts "pins: reading $def_path"
    read_def $def_path
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set core_x [um [$core xMin]]
    set core_y [um [$core yMin]]
    set core_width [expr {[um [$core xMax]] - $core_x}]
    set core_height [expr {[um [$core yMax]] - $core_y}]

    # Read the pin orders
    set listed {}
    set entries {}
    set unread {}
    foreach {edge file_name} {west flow/pins/west.txt east flow/pins/east.txt south flow/pins/south.txt} {
        puts "pins: reading $file_name"
        set pins_file [open $file_name]
        set span {}
        foreach line [split [read $pins_file] \n] {
            set line [string trim $line]
            if {$line eq "" || [string index $line 0] eq "#"} continue
            if {[regexp {^span ([0-9.]+) ([0-9.]+)$} $line -> from to]} {
                set span [list [expr {min($from, $to)}] [expr {max($from, $to)}]]
                continue
            }
            if {[llength $line] != 2 || ![llength $span]} {
                lappend unread "$file_name: '$line'"
                continue
            }
            lassign $line name layer
            dict lappend listed $name $file_name
            lappend entries [list $name $layer $edge $span]
        }
        close $pins_file
    }
    report_item pin_files_read [expr {![llength $unread]}] \
        [expr {[llength $unread] ? "[llength $unread] lines unread, such as [lrange $unread 0 1]" : "[llength $entries] pins in three files"}]

    # Each port listed once
    set repeated {}
    dict for {name files} $listed {
        if {[llength $files] > 1} { lappend repeated "$name in [join $files {, }]" }
    }
    report_item pins_listed_once [expr {![llength $repeated]}] \
        [expr {[llength $repeated] ? "[llength $repeated] ports listed more than once, such as [lrange $repeated 0 2]" : "no port listed twice"}]

    # Listed layers within M4 to M7
    set bad_listed {}
    foreach entry $entries {
        lassign $entry name layer
        if {$layer ni $pin_layers} { lappend bad_listed "$name on $layer" }
    }
    report_item listed_layers [expr {![llength $bad_listed]}] \
        [expr {[llength $bad_listed] ? "[llength $bad_listed] pins listed off [join $pin_layers /], such as [lrange $bad_listed 0 2]" : "every listed layer is one of [join $pin_layers {, }]"}]

    # Pin shapes within M4 to M7, for every signal port of the layout
    set bad_shapes {}
    set shape_count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                incr shape_count
                set layer [[$box getTechLayer] getName]
                if {$layer ni $pin_layers} { lappend bad_shapes "[$bterm getName] on $layer" }
            }
        }
    }
    report_item pin_shape_layers [expr {$shape_count > 0 && ![llength $bad_shapes]}] \
        [expr {[llength $bad_shapes] ? "[llength $bad_shapes] pin shapes off [join $pin_layers /], such as [lrange $bad_shapes 0 2]" : "$shape_count pin shapes, all on [join $pin_layers {, }]"}]

    # Each pin within the stretch of its edge that its span line gives
    set outside {}
    set missing {}
    foreach entry $entries {
        lassign $entry name layer edge span
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
            lappend missing $name
            continue
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        if {$edge eq "south"} {
            set along [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
            set low [expr {$core_x + [lindex $span 0] * $core_width}]
            set high [expr {$core_x + [lindex $span 1] * $core_width}]
        } else {
            set along [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
            set low [expr {$core_y + [lindex $span 0] * $core_height}]
            set high [expr {$core_y + [lindex $span 1] * $core_height}]
        }
        if {$along < $low - $span_tolerance || $along > $high + $span_tolerance} {
            lappend outside [format "%s at %.3f, outside %.3f to %.3f" $name $along $low $high]
        }
    }
    report_item pins_placed [expr {![llength $missing]}] \
        [expr {[llength $missing] ? "[llength $missing] listed pins missing from the layout, such as [lrange $missing 0 2]" : "every listed pin has a shape"}]
    report_item pin_stretches [expr {![llength $outside]}] \
        [expr {[llength $outside] ? "[llength $outside] pins outside their stretch, such as [lrange $outside 0 1]" : "every pin lies within its span of the edge"}]
}

set failures 0
if {[catch run_checks message]} {
    puts "FAIL pins: $message"
    exit 1
}
puts "pins: $failures items failed"
exit [expr {$failures > 0}]
