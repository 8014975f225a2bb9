# Vidalia-RCU power grid

source flow/setup.tcl
load_stage 2_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 straps between the rails
# M8 runs along the rows, so a strap over a rail would cut the via stacks of the other net's rails below it,
# and pdngen stops on the rows that it leaves unjoined. Each strap is therefore drawn here, 0.136 um wide in
# the middle of a gap between two rails, where it clears the stacks of both. The gaps take VDD and VSS in
# turn. The regfiles draw about 7.7 mW each on the workload, so their M5 straps join M8 densely: every strap
# over a checkpoint bank and every second one over a slack macro. With a stack on every strap the slack
# columns, which the retire buses cross on M6, were left with 62 M6 shorts. Over the log macros every fourth
# strap joins. The straps left out are cut over the macro here and drawn across it after pdngen, without
# vias, so that M8 still carries current across the macros.
set strap_width 0.136
set macro_strap_steps {fakeregfile_128x64 2 fakeregfile_64x64 1 fakeram_256x128 4}
set core [$block getCoreArea]
set halo [expr {round(0.5 * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] \
        [dict get $macro_strap_steps [[$inst getMaster] getName]]]
}
set m8 [[ord::get_db_tech] findLayer M8]
set half [expr {round($strap_width * $dbu / 2)}]
set row_height [expr {round(0.27 * $dbu)}]
set strap_count 0
set crossings {}
foreach net_name {VDD VSS} first {0 1} {
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    set index 0
    for {set gap $first} {1} {incr gap 2} {
        set center [expr {[$core yMin] + $gap * $row_height + $row_height / 2}]
        if {$center + $half > [$core yMax]} break
        set spans [list [list [$core xMin] [$core xMax]]]
        foreach macro $macro_boxes {
            lassign $macro x0 y0 x1 y1 step
            if {$index % $step == 0} continue
            if {$center + $half <= $y0 || $center - $half >= $y1} continue
            set kept {}
            foreach span $spans {
                lassign $span from to
                if {$to <= $x0 || $from >= $x1} { lappend kept $span; continue }
                # The crossing overlaps the cut ends by 40 nm, so that the metal is continuous.
                lappend crossings [list $net_name [expr {max($from, $x0) - 40}] [expr {$center - $half}] \
                    [expr {min($to, $x1) + 40}] [expr {$center + $half}]]
                if {$from < $x0} { lappend kept [list $from $x0] }
                if {$to > $x1} { lappend kept [list $x1 $to] }
            }
            set spans $kept
        }
        foreach span $spans {
            lassign $span from to
            if {$to - $from < 2 * $dbu} {
                # A short span between two cut macros joins their crossings, which would otherwise end closer
                # than the M8 spacing rule allows.
                if {$from > [$core xMin] && $to < [$core xMax]} {
                    lappend crossings [list $net_name [expr {$from - 40}] [expr {$center - $half}] \
                        [expr {$to + 40}] [expr {$center + $half}]]
                }
                continue
            }
            odb::dbSBox_create $swire $m8 $from [expr {$center - $half}] $to [expr {$center + $half}] STRIPE
            incr strap_count
        }
        incr index
    }
}
puts "pdn: $strap_count M8 straps of $strap_width um"

# Standard-cell grid
# The rails on M1 and M2 reach each M9 strap by a via stack of up to four cuts a layer. The straps are narrow
# and 2.7 um apart, so that no cell sits far from a stack: with 5.4 um, the rails of the strongest buffers
# alone dropped over 3%. The stack's cuts stand 0.078 um apart, since V6 cuts need 45 nm between them and
# pdngen's default pitch leaves 34 nm.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 0.55 -pitch 2.7 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 4 -cut_pitch {0.078 0.078}

# Macro grid
# M5 straps cross the supply rails that every macro has on M4.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.6 -pitch 2.88 -offset 0.72
add_pdn_connect -grid sram -layers {M4 M5}

# Vias to the M8 straps
# The straps join the grid as existing wires. M8 to M9 cuts stand 0.114 um apart, or the GDS breaks the via
# spacing rule. The macro stacks from M5 to M8 pass V6, whose cuts need 0.078 um.
define_pdn_grid -existing -name straps
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078}
pdngen

# M8 across the macros
# pdngen has rebuilt the straps above, so the crossings go into new wires of each net.
set crossing_wires [dict create VDD [odb::dbSWire_create [$block findNet VDD] ROUTED] \
    VSS [odb::dbSWire_create [$block findNet VSS] ROUTED]]
foreach crossing $crossings {
    lassign $crossing net_name x0 y0 x1 y1
    odb::dbSBox_create [dict get $crossing_wires $net_name] $m8 $x0 $y0 $x1 $y1 STRIPE
}
puts "pdn: [llength $crossings] M8 crossings over macros without vias"

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 3_pdn
