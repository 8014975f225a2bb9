# Vidalia-RCU scan chains

set scan_chain_count 24
set scan_async_inputs {rst_n hrst_n tst_mbist_start}
set scan_lockup_master DLLx1_ASAP7_75t_R

# Net of a port, made if the netlist left the port unconnected
proc scan_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Net on an output pin, made if nothing reads the pin yet
proc scan_output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# Swap every flop for SDFHx1
# SDFHx1 has two pins more than DFFHQN, so odb cannot swap the master in place: each flop is rebuilt under
# its own name with the same connections, and its SE pin joins tst_scan_en.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set enable [scan_port_net tst_scan_en]
    set count 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![string match DFF* $master_name] && ![string match DHL* $master_name] && ![string match DLL* $master_name]} continue
        if {![regexp {^DFFHQNx\d_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
            error "scan: [$inst getName] is a $master_name, which has no scan twin"
        }
        set name [$inst getName]
        set connections {}
        foreach pin {CLK D QN} {
            lappend connections $pin [[$inst findITerm $pin] getNet]
        }
        set location [$inst getLocation]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt] $name]
        foreach {pin net} $connections {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $enable
        if {$status ne "NONE"} {
            $scan setLocation {*}$location
            $scan setPlacementStatus $status
        }
        incr count
    }
    puts "scan: $count flops swapped for SDFHx1"
}

# Source of a net through buffers and inverters: {port NAME}, {inst INSTANCE} or nothing
proc scan_net_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} { return {} }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return {} }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return [list inst $inst] }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        lassign [scan_net_source $net] kind source
        if {$kind eq "port"} { return $source }
        if {$kind ne "inst" || ![string match ICG* [[$source getMaster] getName]]} { return "" }
        set net [[$source findITerm CLK] getNet]
    }
    return ""
}

proc scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cut a list of units into groups of given flop counts, in the order of one coordinate
proc scan_cut {units axis targets} {
    set sorted [lsort -integer -index $axis $units]
    set groups {}
    set index 0
    foreach target $targets {
        set group {}
        set size 0
        while {$index < [llength $sorted] && ($size < $target || [llength $groups] == [llength $targets] - 1)} {
            set unit [lindex $sorted $index]
            lappend group $unit
            incr size [llength [lindex $unit 2]]
            incr index
        }
        lappend groups $group
    }
    return $groups
}

# Snake through a group from south to north, in bands of alternating direction
proc scan_snake {units} {
    if {[llength $units] < 2} { return $units }
    set ys [lsort -integer [lmap unit $units { lindex $unit 1 }]]
    set xs [lsort -integer [lmap unit $units { lindex $unit 0 }]]
    set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
    set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
    set bands [expr {max(1, int(ceil(sqrt([llength $units] * double($height) / $width / 4))))}]
    set band_height [expr {double($height) / $bands + 1}]
    set order {}
    for {set band 0} {$band < $bands} {incr band} {
        set members {}
        foreach unit $units {
            if {int(([lindex $unit 1] - [lindex $ys 0]) / $band_height) == $band} { lappend members $unit }
        }
        set members [lsort -integer -index 0 $members]
        if {$band % 2} { set members [lreverse $members] }
        set order [concat $order $members]
    }
    return $order
}

# Stitch the chains by location
# Each unit is a flop, or the two stages of a synchronizer kept in order, so no chain ends on a first stage.
# The flops are cut into 4 columns of 6 groups of equal length. The hclk flops go into the middle of one chain,
# between two lockup latches, so that every chain ends on a clk flop and its scan output keeps a clk budget.
proc stitch_scan_chains {chain_file} {
    global scan_chain_count scan_async_inputs scan_lockup_master
    set block [ord::get_db_block]

    # Scan flops and their clocks
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    set clock_of {}
    foreach flop $flops {
        set root [scan_clock_root [[$flop findITerm CLK] getNet]]
        if {$root ni {clk hclk}} { error "scan: [$flop getName] is clocked from '$root', not clk or hclk" }
        dict set clock_of $flop $root
    }

    # Synchronizer first stages and their second stages
    set readers {}
    set first_stages {}
    foreach flop $flops {
        lassign [scan_net_source [[$flop findITerm D] getNet]] kind source
        if {$kind eq "inst"} { dict lappend readers $source $flop }
        if {($kind eq "port" && $source in $scan_async_inputs) ||
            ($kind eq "inst" && [dict exists $clock_of $source] && [dict get $clock_of $source] ne [dict get $clock_of $flop])} {
            lappend first_stages $flop
        }
    }
    set second_of {}
    set is_second {}
    foreach flop $first_stages {
        set next [expr {[dict exists $readers $flop] ? [dict get $readers $flop] : {}}]
        if {[llength $next] != 1} {
            puts "scan: [$flop getName] samples another clock but feeds [llength $next] flops, so it is no synchronizer"
            continue
        }
        dict set second_of $flop [lindex $next 0]
        dict set is_second [lindex $next 0] 1
    }
    puts "scan: [llength $flops] flops, [dict size $second_of] synchronizer first stages"

    # Units by clock
    set units {clk {} hclk {}}
    foreach flop $flops {
        if {[dict exists $is_second $flop]} continue
        set members [list $flop]
        if {[dict exists $second_of $flop]} { lappend members [dict get $second_of $flop] }
        dict lappend units [dict get $clock_of $flop] [concat [scan_center $flop] [list $members]]
    }
    set hclk_units [dict get $units hclk]
    set hclk_count 0
    foreach unit $hclk_units { incr hclk_count [llength [lindex $unit 2]] }

    # Chain lengths
    set total [llength $flops]
    set base [expr {$total / $scan_chain_count}]
    set extra [expr {$total % $scan_chain_count}]
    set lengths {}
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        lappend lengths [expr {$base + ($chain < $extra)}]
    }

    # Chains to groups by scan input pin, west to east
    set pins {}
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set bpin [lindex [[$block findBTerm "tst_si\[$chain\]"] getBPins] 0]
        lappend pins [list $chain [[$bpin getBBox] xMin]]
    }
    set chain_order [lmap pin [lsort -integer -index 1 $pins] { lindex $pin 0 }]
    set columns 4
    set rows [expr {$scan_chain_count / $columns}]

    # The hclk flops go to the south group of the column that holds most of them
    set clk_units [dict get $units clk]
    set column_groups [scan_cut $clk_units 0 [lrepeat $columns [expr {$total / $columns}]]]
    set hclk_x 0
    foreach unit $hclk_units { incr hclk_x [lindex $unit 0] }
    set hclk_column 0
    if {[llength $hclk_units]} {
        set hclk_x [expr {$hclk_x / [llength $hclk_units]}]
        for {set column 0} {$column < $columns - 1} {incr column} {
            if {$hclk_x > [lindex [lindex $column_groups $column] end 0]} { set hclk_column [expr {$column + 1}] }
        }
    }
    set targets $lengths
    set hclk_chain [lindex $chain_order [expr {$hclk_column * $rows}]]
    lset targets $hclk_chain [expr {[lindex $lengths $hclk_chain] - $hclk_count}]

    # Cut the clk flops into columns, then rows
    set column_targets {}
    for {set column 0} {$column < $columns} {incr column} {
        set sum 0
        foreach chain [lrange $chain_order [expr {$column * $rows}] [expr {$column * $rows + $rows - 1}]] {
            incr sum [lindex $targets $chain]
        }
        lappend column_targets $sum
    }
    set groups {}
    set column 0
    foreach column_units [scan_cut $clk_units 0 $column_targets] {
        set chains [lrange $chain_order [expr {$column * $rows}] [expr {$column * $rows + $rows - 1}]]
        set row_groups [scan_cut $column_units 1 [lmap chain $chains { lindex $targets $chain }]]
        foreach chain $chains group $row_groups { dict set groups $chain $group }
        incr column
    }

    # Connect each chain
    set chain_out [open $chain_file w]
    puts $chain_out "# Scan chains of vidalia_rcu, from the scan input to the scan output."
    puts $chain_out "# Every SDFHx1 drives QN, so each flop inverts the shifted value; a lockup latch does not."
    set lengths_seen {}
    set latch_count 0
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set units [scan_snake [dict get $groups $chain]]
        if {$chain == $hclk_chain && [llength $hclk_units]} {
            set half [expr {[llength $units] / 2}]
            set units [concat [lrange $units 0 [expr {$half - 1}]] [scan_snake $hclk_units] [lrange $units $half end]]
        }
        set order {}
        foreach unit $units { set order [concat $order [lindex $unit 2]] }
        set previous [scan_port_net "tst_si\[$chain\]"]
        set elements {}
        set last ""
        foreach flop $order {
            if {$last ne "" && [dict get $clock_of $flop] ne [dict get $clock_of $last]} {
                set latch [odb::dbInst_create $block [[ord::get_db] findMaster $scan_lockup_master] "scan_lockup_${chain}_$latch_count"]
                [$latch findITerm D] connect $previous
                [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
                set previous [odb::dbNet_create $block "scan_lockup_${chain}_${latch_count}_q"]
                [$latch findITerm Q] connect $previous
                $latch setLocation {*}[$last getLocation]
                $latch setPlacementStatus PLACED
                lappend elements "[string map {\\ {}} [$latch getName]] latch [dict get $clock_of $last]"
                incr latch_count
            }
            [$flop findITerm SI] connect $previous
            set previous [scan_output_net [$flop findITerm QN]]
            lappend elements "[string map {\\ {}} [$flop getName]] flop [dict get $clock_of $flop]"
            set last $flop
        }

        # The scan output was tied low in the RTL: move the port to the chain and drop the dead tie
        set out_net [scan_port_net "tst_so\[$chain\]"]
        set port [$block findBTerm "tst_so\[$chain\]"]
        $port disconnect
        $port connect $previous
        while {$out_net ne "NULL" && ![llength [$out_net getBTerms]]} {
            set loads 0
            foreach iterm [$out_net getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
            if {$loads} break
            set driver [lindex [$out_net getITerms] 0]
            set next_net NULL
            if {$driver ne ""} {
                set inst [$driver getInst]
                if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} break
                set input [$inst getFirstInput]
                if {$input ne "NULL"} { set next_net [$input getNet] }
                odb::dbInst_destroy $inst
            }
            odb::dbNet_destroy $out_net
            set out_net $next_net
        }
        set last_flop [lindex $order end]
        if {$last_flop in $first_stages} { error "scan: chain $chain ends on synchronizer stage [$last_flop getName]" }

        puts $chain_out "chain $chain tst_si\[$chain\] tst_so\[$chain\] length [llength $order]"
        foreach element $elements { puts $chain_out "  $element" }
        lappend lengths_seen [llength $order]
    }
    close $chain_out
    set shortest [tcl::mathfunc::min {*}$lengths_seen]
    set longest [tcl::mathfunc::max {*}$lengths_seen]
    puts "scan: $scan_chain_count chains of $shortest to $longest flops, $latch_count lockup latches, written to $chain_file"
    if {$longest > 1.05 * $shortest} { error "scan: chain lengths differ by more than 5%" }
}
