# Vidalia-RCU static IR drop

set flow_corners typical
source flow/setup.tcl
set stage $::env(IR_STAGE)
load_stage $stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $flow_dir/reports
estimate_parasitics -placement

# Resistance of the top straps
# The platform gives M8 and M9 no resistance, and the drop analysis stops without it. 0.01 kohm/um at the
# 40 nm minimum width is 0.4 ohm a square, the value that the sign-off drop analysis takes.
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.15
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.15

# Macro power of the specification
set macro_watts {fakeregfile_128x64 0.002 fakeregfile_64x64 0.002 fakeram_256x128 0.0035}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_watts $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_watts $master]
    }
}

# Bumps on M9
# Each rail has a bump every 50 um in both directions, and the two rails are offset by 25 um. A bump's
# 16 um pad feeds every strap of its net that it covers, at the bump's height.
set bump_pitch 50.0
set pad_half 8.0
set die [$block getDieArea]
set core [$block getCoreArea]
set center_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set sources {}
set toml [open $flow_dir/reports/power_sources.toml w]
puts $toml "# Bump feed points on the M9 straps, written by flow/ir.tcl from $stage"
puts $toml "\[power\]"
foreach net_name {VDD VSS} shift {0.0 25.0} volts {0.7 0.0} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
    set straps [lsort -real -unique $straps]
    set points {}
    for {set i -4} {$i <= 4} {incr i} {
        for {set j -6} {$j <= 6} {incr j} {
            set bump_x [expr {$center_x - 75.0 + $shift + $i * $bump_pitch}]
            set bump_y [expr {$center_y - 125.0 + $shift + $j * $bump_pitch}]
            if {$bump_y * $dbu < [$core yMin] || $bump_y * $dbu > [$core yMax]} continue
            foreach strap $straps {
                if {abs($strap - $bump_x) <= $pad_half} {
                    lappend points [list $strap $bump_y]
                }
            }
        }
    }
    set vsrc_file $flow_dir/reports/${stage}_$net_name.vsrc
    set vsrc [open $vsrc_file w]
    set entries {}
    foreach point $points {
        lassign $point x y
        puts $vsrc [format "%.3f, %.3f, 1, %.2f" $x $y $volts]
        lappend entries [format {["M9", %.3f, %.3f]} $x $y]
    }
    close $vsrc
    puts $toml "sources.$net_name = \[[join $entries {, }]\]"
    puts "ir: $net_name fed at [llength $points] points on [llength $straps] M9 straps"
    dict set sources $net_name $vsrc_file
}
close $toml

# Drop on each rail
foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -vsrc [dict get $sources $net_name] \
        -voltage_file $flow_dir/reports/${stage}_$net_name.voltage.csv
}
