# Vidalia-RCU floorplan

source flow/setup.tcl
source flow/scan.tcl

# Netlist and physical libraries
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach cell $sram_masters {
    read_lef $lef_dir/$cell.lef
}
read_verilog $::env(NETLIST)
link_design $design_top
read_sdc constraints/vidalia_rcu_func.sdc

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc snap {value grid} { expr {round($value / $grid) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }

# Area of the scan-inserted netlist
# Every flop is counted as the SDFHx1 that replaces it, so the outline is sized for the netlist after scan.
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set scan_area [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]]}]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match DFF* [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_area}]
        incr flop_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: %.1f um2 of cells (%d flops as SDFHx1), %.1f um2 of macros" $cell_area $flop_count $macro_area]

# Outline
# The die and core are frozen at the RTL freeze of 12c65af: they are the hole that the core pair leaves for
# the block ("Vidalia-RCU plan", section "RTL freeze"), so they stand here as fixed figures and do not
# follow the netlist. They came from the scan-inserted netlist at 62% starting utilization and an aspect of
# 1.5, with the width snapped to 0.432 um (sites and M5 tracks) and the height to 2.16 um (rows and M4
# tracks). The utilization of this netlist in them is still reported, and the floorplan check holds it.
set core_width 174.096
set core_height 261.360
set margin_x 2.16
set margin_y 3.24
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.4f" \
    $core_width $core_height $die_width $die_height [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Find the macros by name
# Every macro sits on the site grid in x and on a 2.16 um grid in y, which holds both the rows and the M4
# tracks that reach its pins.
proc find_macros {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [string map {\\ ""} [$inst getName]]
        if {[regexp $pattern $name -> first second]} {
            lappend found [list $first $second $inst]
        }
    }
    return $found
}
set slack_macros [find_macros {^u_slack_(ab|ba)[./]g_lane\[(\d+)\][./]u_sram_(?:lo|hi)[./]u_macro$}]
set checkpoint_macros [find_macros {^u_checkpoint[./]g_bank\[(\d+)\]()[./]u_sram[./]u_macro$}]
set log_macros [find_macros {^u_undo_log_(ab|ba)[./]g_macro\[(\d+)\][./]u_sram[./]u_macro$}]

# Count the lanes from the netlist
# Each lane of a direction has a low and a high macro (record bits 63:0 and 127:64).
set lanes [expr {[llength $slack_macros] / 4}]
if {$lanes < 1 || [llength $slack_macros] != 4 * $lanes || [llength $checkpoint_macros] != 8 || [llength $log_macros] != 4} {
    error "floorplan: found [llength $slack_macros] slack, [llength $checkpoint_macros] checkpoint and [llength $log_macros] log macros"
}
puts "floorplan: $lanes lanes, [llength $slack_macros] slack, [llength $checkpoint_macros] checkpoint and [llength $log_macros] log macros"

# Macro sizes, read from the masters' LEF
proc macro_width {inst} { um [[$inst getMaster] getWidth] }
proc macro_height {inst} { um [[$inst getMaster] getHeight] }

proc place_sram {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus FIRM
}

# Regions of the data flow, west to east
# Each direction has two slack columns, low halves on the edge side and high halves on the centre side, each
# column with a 9 um pin channel on its east (AB) or west (BA) side. The edge strips and the centre share the
# rest 3:2:3.
set core_x $margin_x
set core_y $margin_y
set slack_width [macro_width [lindex $slack_macros 0 2]]
set slack_height [macro_height [lindex $slack_macros 0 2]]
set channel 9.0
set column_pitch [snap [expr {$slack_width + $channel}] 0.054]
set spare [expr {$core_width - 4 * $column_pitch}]
set edge_strip [snap_down [expr {0.375 * $spare}] 0.432]
set centre [expr {$spare - 2 * $edge_strip}]

# Slack columns in the north of each half
# Lane l takes row l from the north, level with the retire pins of its slots. A 3.12 um gap between the
# macros of a column lets M2 and M4 cross it.
set row_pitch [expr {ceil(($slack_height + 2.0) / 2.16) * 2.16}]
set column_top [snap_down [expr {$core_y + $core_height - 1.08 - $slack_height}] 2.16]
set column_bottom [expr {$column_top - ($lanes - 1) * $row_pitch}]
set south_band [expr {$column_bottom - 2.16 - $core_y}]
puts [format "floorplan: edge strips %.2f um, slack %.2f um per direction, centre %.2f um, columns %.2f um tall, south band %.2f um" \
    $edge_strip [expr {2 * $column_pitch}] $centre [expr {$core_y + $core_height - $column_bottom}] $south_band]
if {$south_band < 28.0 + 12.96} {
    error "floorplan: the slack columns leave a south band of $south_band um, too little for the checkpoint banks"
}
foreach entry $slack_macros {
    lassign $entry direction lane inst
    set column [string match *u_sram_hi* [$inst getName]]
    set y [expr {$column_top - $lane * $row_pitch}]
    if {$direction eq "ab"} {
        place_sram $inst [expr {$core_x + $edge_strip + $column * $column_pitch}] $y MY
    } else {
        place_sram $inst [snap_down [expr {$core_x + $core_width - $edge_strip - $column * $column_pitch - $slack_width}] 0.054] $y R0
    }
}

# Undo log macros stacked in the south of each edge strip
# Their pins face the edge, with a 10.8 um channel for the log write registers, collars and port buffers.
set log_width [macro_width [lindex $log_macros 0 2]]
set log_height [macro_height [lindex $log_macros 0 2]]
set log_channel 10.8
set log_pitch [expr {ceil(($log_height + 2.0) / 2.16) * 2.16}]
foreach entry $log_macros {
    lassign $entry direction index inst
    set y [snap [expr {$core_y + 4.32 + $index * $log_pitch}] 2.16]
    if {$direction eq "ab"} {
        place_sram $inst [snap [expr {$core_x + $log_channel}] 0.054] $y R0
    } else {
        place_sram $inst [snap_down [expr {$core_x + $core_width - $log_channel - $log_width}] 0.054] $y MY
    }
}

# Checkpoint banks in the south band, in pairs that face a shared pin channel
# Banks 0 to 3 (direction AB) lie west of the centre line and 4 to 7 east of it. The outer banks turn their
# blank sides to the log macros, so a few rows between them are enough.
set bank_width [macro_width [lindex $checkpoint_macros 0 2]]
set pair_width [expr {2 * $bank_width + $channel}]
set pair_gap 1.08
set row_width [expr {4 * $pair_width + 3 * $pair_gap}]
set row_x [snap [expr {$core_x + ($core_width - $row_width) / 2}] 0.054]
set bank_y [snap_down [expr {$core_y + min(12.96, $south_band - 28.0 - 4.32)}] 2.16]
if {$row_x < $core_x + $log_channel + $log_width + 4.32} {
    error "floorplan: the checkpoint row at x $row_x um runs into the log macros"
}
foreach entry $checkpoint_macros {
    lassign $entry bank unused inst
    set pair [expr {$bank / 2}]
    set x [snap [expr {$row_x + $pair * ($pair_width + $pair_gap)}] 0.054]
    if {$bank % 2 == 0} {
        place_sram $inst $x $bank_y MY
    } else {
        place_sram $inst [snap [expr {$x + $bank_width + $channel}] 0.054] $bank_y R0
    }
}

# Macro halos and taps
# Rows stop 0.54 um beside a macro and 1.62 um above and below it, so the 3.12 um gaps in a column hold no
# cells and M2 and M4 can cross there. Row pieces under 5.4 um wide are dropped, since the power grid can
# miss them.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 0.54 -halo_width_y 1.62 -row_min_width 5.4

# Pins from the committed pin orders
# Pins of one edge alternate between its two layers and sit on that layer's tracks.
set track_offset {M4 0.012 M5 0.012 M6 0.016 M7 0.016}
set track_pitch {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
foreach {edge file_name} {west flow/pins/west.txt east flow/pins/east.txt south flow/pins/south.txt} {
    set pins_file [open $file_name]
    set sections {}
    foreach line [split [read $pins_file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[lindex $line 0] eq "span"} {
            lappend sections [list [lindex $line 1] [lindex $line 2] {}]
        } elseif {[llength $line] == 2 && [llength $sections]} {
            lset sections end 2 [concat [lindex $sections end 2] [list $line]]
        } else {
            error "floorplan: $file_name: cannot read '$line'"
        }
    }
    close $pins_file
    set last_track {}
    foreach section $sections {
        lassign $section from to pins
        set count [llength $pins]
        set index 0
        foreach pin $pins {
            lassign $pin name layer
            if {[$block findBTerm $name] eq "NULL"} {
                error "floorplan: $file_name names $name, which the netlist lacks"
            }
            set share [expr {$from + ($to - $from) * ($index + 0.5) / $count}]
            set offset [dict get $track_offset $layer]
            set pitch [dict get $track_pitch $layer]
            if {$edge eq "south"} {
                set along [expr {$core_x + $share * $core_width}]
            } else {
                set along [expr {$core_y + $share * $core_height}]
            }
            set track [expr {round(($along - $offset) / $pitch)}]
            if {[dict exists $last_track $layer] && abs($track - [dict get $last_track $layer]) < 2} {
                error "floorplan: $name on $layer crowds the pin before it"
            }
            dict set last_track $layer $track
            set along [expr {$offset + $track * $pitch}]
            switch $edge {
                west { place_pin -pin_name $name -layer $layer -location [list 0 $along] -force_to_die_boundary }
                east { place_pin -pin_name $name -layer $layer -location [list $die_width $along] -force_to_die_boundary }
                south { place_pin -pin_name $name -layer $layer -location [list $along 0] -force_to_die_boundary }
            }
            incr index
        }
    }
}
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    error "floorplan: no pin order names [llength $unplaced] ports, such as [lrange $unplaced 0 4]"
}

# Scan flops
swap_scan_flops

save_stage 2_floorplan
write_def $flow_dir/2_floorplan.def
