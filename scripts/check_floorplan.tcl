# Vidalia-RCU floorplan check

set failures 0

# Read the open items of this check
# A row of signoff/pending keyed check_floorplan_ITEM lets that item miss; a row under which nothing misses
# fails, so that it is removed once the item passes.
set pending [dict create]
set pending_missed [dict create]
if {[file exists signoff/pending]} {
    set pending_file [open signoff/pending]
    foreach line [split [read $pending_file] "\n"] {
        if {[regexp {^check_floorplan_(\S+)\s+(\S.*)$} $line -> item reason]} {
            dict set pending $item $reason
        }
    }
    close $pending_file
}

proc report_item {item passed detail} {
    if {!$passed && [dict exists $::pending $item]} {
        puts [format "PENDING %s: %s (listed: %s)" $item $detail [dict get $::pending $item]]
        dict set ::pending_missed $item 1
        return
    }
    puts [format "%s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
    if {!$passed} { incr ::failures }
}

proc um {value} { expr {double($value) / $::dbu} }

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc plain_name {object} { string map {\\ ""} [$object getName] }

# Read the lane count that the RTL sets
# Each lane has two slack macros a direction, and the checkpoint and log add 12 at any lane count.
set rtl_file [open rtl/vidalia_rcu.sv]
set found [regexp {parameter\s+int\s+LANES\s*=\s*(\d+)} [read $rtl_file] -> lanes]
close $rtl_file
if {!$found} { error "no LANES parameter in rtl/vidalia_rcu.sv" }
set expected_macros [expr {4 * $lanes + 12}]

# Source of a net through buffers and inverters: {port NAME}, {inst INSTANCE} or nothing
proc net_source {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return {} }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} { return [list inst $inst] }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        lassign [net_source $net] kind source
        if {$kind eq "port"} { return $source }
        if {$kind ne "inst" || ![string match ICG* [[$source getMaster] getName]]} { return "" }
        set net [[$source findITerm CLK] getNet]
    }
    return ""
}

# Next element of a scan chain: the SI pin of a scan flop or the D pin of a lockup latch behind a net,
# through buffers and inverters; or the scan output port. Repair can string several inverters between a
# chain's last flop and its port (nine cells on run 15's placement), so the search goes 64 cells deep.
proc chain_step {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
        set next_nets {}
        foreach current $nets {
            foreach bterm [$current getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDFH* $master] && $pin eq "SI"} {
                    lappend found [list flop $inst]
                } elseif {[string match DLL* $master] && $pin eq "D"} {
                    lappend found [list latch $inst]
                } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                    set output [$inst getFirstOutput]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend next_nets [$output getNet] }
                }
            }
        }
        set nets $next_nets
    }
    return $found
}

proc run_checks {} {
    global dbu
    set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach cell {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128} {
        read_lef $lef_dir/$cell.lef
    }
    read_def $::env(CHECK_PLACED_DEF)
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
    lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
    set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
    puts "check: die $die_x1 x $die_y1 um, core [expr {$core_x1 - $core_x0}] x [expr {$core_y1 - $core_y0}] um"

    # Starting utilization, from the floorplan's netlist after the scan swap
    puts "check: reading $::env(CHECK_FLOORPLAN_DEF)"
    set floorplan [open $::env(CHECK_FLOORPLAN_DEF)]
    set area 0.0
    set section ""
    set die_seen ""
    while {[gets $floorplan line] >= 0} {
        if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} { set die_seen [list $x0 $y0 $x1 $y1] }
        if {[regexp {^COMPONENTS} $line]} { set section components ; continue }
        if {[regexp {^END COMPONENTS} $line]} { set section "" ; continue }
        if {$section ne "components" || ![regexp {^\s*- (\S+) (\S+)} $line -> name master_name]} continue
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "the floorplan names a cell $master_name that no LEF gives" }
        if {[string match TAPCELL* $master_name]} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    close $floorplan
    set utilization [expr {$area / $core_area}]
    report_item utilization [expr {abs($utilization - 0.62) <= 0.005}] [format "%.4f at the floorplan (target 0.62 +- 0.005)" $utilization]
    set placed_die [list [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]]
    report_item outline_unchanged [expr {$die_seen eq $placed_die}] "floorplan die {$die_seen}, placed die {$placed_die}"

    # Aspect
    set aspect [expr {($die_y1 - $die_y0) / ($die_x1 - $die_x0)}]
    report_item aspect [expr {abs($aspect - 1.5) <= 0.0075}] [format "die height / width %.4f (target 1.5 +- 0.5%%)" $aspect]

    # Macros, orientation and regions
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    report_item macro_count [expr {[llength $macros] == $::expected_macros}] "[llength $macros] macros ($::expected_macros expected at $::lanes lanes)"
    set centre_x [expr {($core_x0 + $core_x1) / 2}]
    set slack_bottom $core_y1
    foreach inst $macros {
        if {[string match *u_slack_* [$inst getName]]} {
            set slack_bottom [expr {min($slack_bottom, [um [[$inst getBBox] yMin]])}]
        }
    }
    set wrong {}
    foreach inst $macros {
        set name [plain_name $inst]
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set orient [$inst getOrient]
        set expected ""
        set side_ok 1
        if {[regexp {^u_slack_ab[./]} $name]} {
            set expected MY
            set side_ok [expr {$x1 < $centre_x}]
        } elseif {[regexp {^u_slack_ba[./]} $name]} {
            set expected R0
            set side_ok [expr {$x0 > $centre_x}]
        } elseif {[regexp {^u_undo_log_ab[./]} $name]} {
            set expected R0
            set side_ok [expr {$x1 < $centre_x}]
        } elseif {[regexp {^u_undo_log_ba[./]} $name]} {
            set expected MY
            set side_ok [expr {$x0 > $centre_x}]
        } elseif {[regexp {^u_checkpoint[./]g_bank\[(\d+)\]} $name -> bank]} {
            set expected [expr {$bank % 2 ? "R0" : "MY"}]
            set side_ok [expr {$y1 < $slack_bottom && ($bank < 4 ? $x1 <= $centre_x + 1 : $x0 >= $centre_x - 1)}]
        }
        if {$expected eq "" || $orient ne $expected || !$side_ok} { lappend wrong "$name $orient" }
        if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} { lappend wrong "$name [$inst getPlacementStatus]" }
        if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} { lappend wrong "$name outside the core" }
        set box [$inst getBBox]
        if {[$box xMin] % round(0.054 * $dbu) || [$box yMin] % round(2.16 * $dbu)} { lappend wrong "$name off the 0.054 x 2.16 um grid" }
    }
    report_item macro_orientation [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? "[llength $wrong] misplaced, such as [lrange $wrong 0 2]" : "slack AB MY and BA R0, logs facing their edges, banks in facing pairs south of the slack, all on the grid"}]

    # Keep-outs: no row within a macro's halo
    set halo_x 0.54
    set halo_y 1.62
    set intrusions {}
    foreach row [$block getRows] {
        lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
        foreach inst $macros {
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            if {$rx0 < $x1 + $halo_x - 1e-3 && $rx1 > $x0 - $halo_x + 1e-3 && $ry0 < $y1 + $halo_y - 1e-3 && $ry1 > $y0 - $halo_y + 1e-3} {
                lappend intrusions "[$row getName] at [plain_name $inst]"
            }
        }
    }
    report_item keep_outs [expr {![llength $intrusions]}] \
        [expr {[llength $intrusions] ? "[llength $intrusions] rows inside a halo, such as [lrange $intrusions 0 1]" : "no row within 0.54 um beside or 1.62 um above and below a macro"}]
    # Placed utilization and the density of the slack pin channels ("Vidalia-RCU design review", R9)
    # A channel is the strip between a slack column's pin edge and the next column (or the centre): east of
    # the AB columns, whose pins face east, and west of the BA columns. Its density is the area of the
    # standard cells whose centres lie in it over the area of the rows in it. The plan expects about 55%;
    # the bar is 65%, leaving ten points for repair. Filler and decap cells are not counted.
    set cell_area 0.0
    set macro_area 0.0
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] ; continue }
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set cell_area [expr {$cell_area + $area}]
        set box [$inst getBBox]
        lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $area]
    }
    puts [format "check: placed utilization %.4f (%.1f um2 of cells, %.1f um2 of macros, core %.1f um2)" \
        [expr {($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
    set columns {}
    foreach inst $macros {
        if {![regexp {^u_slack_(ab|ba)[./]} [plain_name $inst] -> direction]} continue
        set box [$inst getBBox]
        dict lappend columns [list $direction [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
    }
    set densities {}
    set dense {}
    set gaps {}
    foreach one [dict keys $columns] {
        foreach other [dict keys $columns] {
            if {[lindex $one 0] eq [lindex $other 0] && [lindex $other 1] > [lindex $one 2]} {
                lappend gaps [expr {[lindex $other 1] - [lindex $one 2]}]
            }
        }
    }
    if {![llength $gaps]} { error "no two slack columns of one direction to measure a channel between" }
    set channel_width [tcl::mathfunc::min {*}$gaps]
    dict for {key spans} $columns {
        lassign $key direction x0 x1
        set y0 [tcl::mathfunc::min {*}[lmap span $spans { lindex $span 0 }]]
        set y1 [tcl::mathfunc::max {*}[lmap span $spans { lindex $span 1 }]]
        # Every channel is as wide as the gap between neighbouring columns of a direction; the innermost one
        # has the centre beside it, so it takes the same width
        set width $channel_width
        if {$direction eq "ab"} { set sx0 $x1 ; set sx1 [expr {$x1 + $width}] } else { set sx0 [expr {$x0 - $width}] ; set sx1 $x0 }
        set row_area 0.0
        foreach row [$block getRows] {
            set box [$row getBBox]
            set dx [expr {min($sx1, [$box xMax]) - max($sx0, [$box xMin])}]
            set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
            if {$dx > 0 && $dy > 0} { set row_area [expr {$row_area + [um $dx] * [um $dy]}] }
        }
        if {$row_area <= 0} { error "the channel of slack column $direction at [um $x0] um holds no row" }
        set used 0.0
        foreach cell $cells {
            lassign $cell cx cy area
            if {$cx >= $sx0 && $cx < $sx1 && $cy >= $y0 && $cy < $y1} { set used [expr {$used + $area}] }
        }
        set density [expr {$used / $row_area}]
        lappend densities $density
        set label [format "%s %.2f-%.2f um" $direction [um $sx0] [um $sx1]]
        puts [format "check: channel %s, %.2f um wide: %.1f of %.1f um2, %.3f" $label [um $width] $used $row_area $density]
        if {$density > 0.65} { lappend dense [format "%s at %.3f" $label $density] }
    }
    if {[llength $densities] != 4} {
        report_item channel_density 0 "[llength $densities] slack channels found (4 expected)"
    } else {
        report_item channel_density [expr {![llength $dense]}] [expr {[llength $dense] ? "[llength $dense] channels over 0.65, such as [lrange $dense 0 1]" : [format "4 slack pin channels at %.3f to %.3f (at most 0.65)" [tcl::mathfunc::min {*}$densities] [tcl::mathfunc::max {*}$densities]]}]
    }

    set unplaced 0
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} { incr unplaced }
    }
    report_item placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

    # Pins: sides, layers and order
    set listed {}
    foreach {edge file_name} {west flow/pins/west.txt east flow/pins/east.txt south flow/pins/south.txt} {
        set pins_file [open $file_name]
        set misses {}
        set previous ""
        set count 0
        foreach line [split [read $pins_file] \n] {
            set line [string trim $line]
            if {$line eq "" || [string index $line 0] eq "#" || [lindex $line 0] eq "span"} continue
            if {[llength $line] != 2} { error "$file_name: cannot read '$line'" }
            lassign $line name layer
            dict set listed $name 1
            incr count
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { lappend misses "$name missing" ; continue }
            set bpins [$bterm getBPins]
            if {[llength $bpins] != 1} { lappend misses "$name has [llength $bpins] shapes" ; continue }
            set shape [lindex [[lindex $bpins 0] getBoxes] 0]
            lassign [box_um $shape] x0 y0 x1 y1
            set shape_layer [[$shape getTechLayer] getName]
            switch $edge {
                west { set on_edge [expr {abs($x0 - $die_x0) < 1e-3}] ; set along [expr {-($y0 + $y1) / 2}] }
                east { set on_edge [expr {abs($x1 - $die_x1) < 1e-3}] ; set along [expr {-($y0 + $y1) / 2}] }
                south { set on_edge [expr {abs($y0 - $die_y0) < 1e-3}] ; set along [expr {($x0 + $x1) / 2}] }
            }
            if {!$on_edge} { lappend misses "$name off the $edge edge" }
            if {$shape_layer ne $layer} { lappend misses "$name on $shape_layer, not $layer" }
            if {$previous ne "" && $along <= $previous} { lappend misses "$name out of order" }
            set previous $along
        }
        close $pins_file
        report_item pins_$edge [expr {![llength $misses]}] \
            [expr {[llength $misses] ? "[llength $misses] misses, such as [lrange $misses 0 2]" : "$count pins in order on the $edge edge, on the listed layers"}]
    }
    set unlisted {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $listed [$bterm getName]]} { lappend unlisted [$bterm getName] }
    }
    report_item pins_listed [expr {![llength $unlisted]}] "[llength $unlisted] signal ports in no pin order"

    # Scan chains, traced from scan input to scan output
    set lengths {}
    set chain_faults {}
    set async_inputs {rst_n hrst_n tst_mbist_start}
    for {set chain 0} {$chain < 24} {incr chain} {
        set bterm [$block findBTerm "tst_si\[$chain\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { lappend chain_faults "tst_si\[$chain\] unconnected" ; continue }
        set net [$bterm getNet]
        set flops 0
        set last ""
        set ended 0
        for {set step 0} {$step < 100000} {incr step} {
            set next [chain_step $net]
            set elements [lsearch -all -inline -not -index 0 $next port]
            set ports [lsearch -all -inline -index 0 $next port]
            if {[llength $ports]} {
                if {[lindex $ports 0 1] eq "tst_so\[$chain\]" && ![llength $elements]} { set ended 1 }
                if {$ended || [llength $ports] > 1} break
            }
            if {[llength $elements] != 1} {
                lappend chain_faults "chain $chain forks or stops after $flops flops"
                break
            }
            lassign [lindex $elements 0] kind inst
            if {$kind eq "flop"} {
                incr flops
                set last $inst
                set net [[$inst findITerm QN] getNet]
            } else {
                set net [[$inst findITerm Q] getNet]
            }
            if {$net eq "NULL"} { lappend chain_faults "chain $chain open at [plain_name $inst]" ; break }
        }
        if {!$ended} { lappend chain_faults "chain $chain does not reach tst_so\[$chain\]" ; continue }
        lappend lengths $flops
        lassign [net_source [[$last findITerm D] getNet]] kind source
        if {($kind eq "port" && $source in $async_inputs) ||
            ($kind eq "inst" && [string match SDFH* [[$source getMaster] getName]] && [clock_root $source] ne [clock_root $last])} {
            lappend chain_faults "chain $chain ends on synchronizer stage [plain_name $last]"
        }
    }
    report_item scan_chains [expr {![llength $chain_faults] && [llength $lengths] == 24}] \
        [expr {[llength $chain_faults] ? "[llength $chain_faults] faults, such as [lrange $chain_faults 0 2]" : "24 chains from tst_si to tst_so, none ending on a synchronizer's first stage"}]
    if {[llength $lengths]} {
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest [tcl::mathfunc::max {*}$lengths]
        report_item scan_balance [expr {$shortest > 0 && $longest <= 1.05 * $shortest}] "chains of $shortest to $longest flops (within 5%)"
    } else {
        report_item scan_balance 0 "no chain traced"
    }

    # Routing layers, as the flow sets them and as any wiring uses them
    set setup [open flow/setup.tcl]
    set text [read $setup]
    close $setup
    set top_ok [regexp {set_routing_layers -signal M2-M7 -clock M2-M7} $text]
    # Signal wiring above M7, read from the DEF's NETS section (a placed DEF has none; a routed one is judged too):
    # a net counts when one of its wires or vias names M8 or M9
    set high 0
    set wired 0
    set def [open $::env(CHECK_PLACED_DEF)]
    set section ""
    set net_name ""
    set net_high 0
    set net_wired 0
    while {[gets $def line] >= 0} {
        if {$section eq ""} {
            if {[regexp {^NETS\s} $line]} { set section nets }
            continue
        }
        if {[regexp {^END NETS} $line]} break
        if {[regexp {^\s*- (\S+)} $line -> name]} {
            incr high $net_high
            incr wired $net_wired
            set net_name $name
            set net_high 0
            set net_wired 0
        }
        if {[regexp {\m(ROUTED|FIXED|COVER|NEW)\s+(\S+)} $line]} {
            set net_wired 1
            if {[regexp {\mM(8|9)\M|\mM(8|9)_} $line]} { set net_high 1 }
        }
    }
    close $def
    if {$section eq ""} { error "$::env(CHECK_PLACED_DEF) has no NETS section" }
    incr high $net_high
    incr wired $net_wired
    report_item routing_layers [expr {$top_ok && $high == 0}] \
        "flow routes signals and clocks on M2 to M7: [expr {$top_ok ? "yes" : "no"}]; $wired nets wired, $high of them above M7"
}

if {[catch run_checks message]} {
    puts "FAIL check: $message"
    exit 1
}
# Fail listed rows under which nothing missed
dict for {item reason} $pending {
    if {![dict exists $pending_missed $item]} {
        puts "FAIL pending_row: check_floorplan_$item is listed in signoff/pending, but the item did not miss"
        incr failures
    }
}
puts "check: $failures items failed"
exit [expr {$failures > 0}]
