# SLVT share of cells

set limit_pct 28.0

proc load_design {path} {
    if {![file readable $path]} { error "cannot read $path" }
    set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
    if {[string match *.odb $path]} {
        read_db $path
        return
    }
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128} {
        read_lef $lef_dir/$macro.lef
    }
    if {[regexp {\.def(\.gz)?$} $path]} {
        read_def $path
    } elseif {[regexp {\.v(\.gz)?$} $path]} {
        read_verilog $path
        link_design vidalia_rcu
    } else {
        error "$path is no netlist (.v), DEF or database (.odb)"
    }
}

proc run_check {} {
    global limit_pct
    set input $::env(SLVT_INPUT)
    puts "slvt: reading $input"
    load_design $input
    set block [ord::get_db_block]
    if {$block eq "NULL"} { error "no design in $input" }

    # Count the standard cells by flavour
    # Fill, tap and decap cells are physical only, so they are left out of both counts.
    set counts {R 0 L 0 SL 0}
    set physical 0
    set macros 0
    set unknown {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            incr macros
            continue
        }
        if {[regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
            incr physical
            continue
        }
        if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
            lappend unknown $name
            continue
        }
        dict incr counts $flavour
    }
    if {[llength $unknown]} {
        error "[llength $unknown] cells of no known flavour, such as [lsort -unique [lrange $unknown 0 4]]"
    }
    set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
    if {$total == 0} { error "no standard cells in $input" }
    puts "slvt: $macros macros and $physical fill, tap and decap cells left out"
    foreach flavour {R L SL} {
        puts [format "slvt: %-2s %7d cells, %5.2f%%" $flavour [dict get $counts $flavour] \
            [expr {100.0 * [dict get $counts $flavour] / $total}]]
    }

    # Judge the share
    set share [expr {100.0 * [dict get $counts SL] / $total}]
    set passed [expr {$share <= $limit_pct}]
    puts [format "%s slvt_share: %.2f%% of %d cells are SLVT (limit %.0f%%)" \
        [expr {$passed ? "PASS" : "FAIL"}] $share $total $limit_pct]
    return $passed
}

if {[catch run_check passed]} {
    puts "FAIL slvt_share: $passed"
    exit 1
}
exit [expr {!$passed}]
