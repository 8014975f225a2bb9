# Vidalia-RCU collar definitions

source flow/setup.tcl
set view_dir $::env(VIEW_DIR)
set input [expr {[info exists ::env(VIEW_COLLARS_INPUT)] ? $::env(VIEW_COLLARS_INPUT) : "$flow_dir/6_final.odb"}]
set macro_count 28
set controller u_mbist

proc fail {message} {
    puts "FAIL view_collars: $message"
    exit 1
}

# The undo log writes entries narrower than its macros and never reads the top bits, which only MBIST compares
set channel [open rtl/rcu_undo_log.sv]
set found [regexp {localparam\s+int\s+ENTRY_BITS\s*=\s*(\d+)} [read $channel] -> entry_bits]
close $channel
if {!$found} { fail "no ENTRY_BITS in rtl/rcu_undo_log.sv" }

# Read the layout, or a netlist with the kit's LEF
puts "view_collars: reading $input"
if {![file readable $input]} { fail "cannot read $input" }
if {[string match *.odb $input]} {
    read_db $input
} else {
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $sram_masters {
        read_lef $lef_dir/$master.lef
    }
    read_verilog $input
    link_design $design_top
}
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no design in $input" }

proc plain_name {object} { string map {\\ ""} [$object getName] }

proc cell_kind {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return macro }
    set name [$master getName]
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $name]} { return register }
    if {[string match TIE* $name]} { return tie }
    if {[regexp {^(BUF|HB)} $name]} { return buffer }
    if {[string match INV* $name]} { return inverter }
    return gate
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Source of a net behind buffers and inverters: the driving pin, a port name, or NULL
proc net_source {net} {
    for {set hops 0} {$hops < 32 && $net ne "NULL"} {incr hops} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        if {[cell_kind $inst] ni {buffer inverter}} { return [list pin $driver] }
        set net [[$inst getFirstInput] getNet]
    }
    return NULL
}

# Input pins that a net reaches through buffers and inverters
proc net_loads {net} {
    set loads {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[cell_kind $inst] in {buffer inverter}} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

# Gates in the fan-in of some nets up to registers, macros, ties and ports, and the registers found there
proc fanin_cone {nets} {
    set gates {}
    set registers {}
    set pending $nets
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        set source [net_source $net]
        if {[lindex $source 0] ne "pin"} continue
        set inst [[lindex $source 1] getInst]
        switch [cell_kind $inst] {
            gate {
                if {[dict exists $gates $inst]} continue
                dict set gates $inst 1
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { lappend pending [$iterm getNet] }
                }
            }
            register { dict set registers $inst 1 }
        }
    }
    return [list $gates [dict keys $registers]]
}

proc data_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" &&
                [[$iterm getMTerm] getName] ni {SE SI}} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# MBIST number of a macro
# Slack AB lane l holds numbers 2l and 2l+1, slack BA 16 more, the checkpoint banks 32 to 39 and the log
# macros 40 to 43, as the interface numbers them.
proc macro_number {name} {
    if {[regexp {^u_slack_(ab|ba)\.g_lane\[(\d+)\]\.u_sram_(lo|hi)\.u_macro$} $name -> direction lane half]} {
        return [expr {($direction eq "ba" ? 16 : 0) + 2 * $lane + ($half eq "hi")}]
    }
    if {[regexp {^u_checkpoint\.g_bank\[(\d+)\]\.u_sram\.u_macro$} $name -> bank]} {
        return [expr {32 + $bank}]
    }
    if {[regexp {^u_undo_log_(ab|ba)\.g_macro\[(\d+)\]\.u_sram\.u_macro$} $name -> direction index]} {
        return [expr {40 + ($direction eq "ba" ? 2 : 0) + $index}]
    }
    return -1
}

# March engine of the controller that drives a macro's wrapper: slack AB, slack BA, checkpoint, undo log
proc engine_of {name} {
    foreach {pattern engine} {^u_slack_ab\. 0 ^u_slack_ba\. 1 ^u_checkpoint\. 2 ^u_undo_log_ 3} {
        if {[regexp $pattern $name]} { return "g_ctrl\[$engine\]" }
    }
    return ""
}

# Collar gate in front of a macro input
# Hold and repair buffers may stand between the gate and the pin, so the walk passes buffers and inverters
# back to the first other cell, which must be an AO22 of the wrapper's collar.
proc collar_gate {iterm wrapper} {
    set source [net_source [$iterm getNet]]
    if {[lindex $source 0] ne "pin"} { return "" }
    set inst [[lindex $source 1] getInst]
    set master [[$inst getMaster] getName]
    if {![string match AO22* $master] || [string first "$wrapper.u_collar." [plain_name $inst]] != 0} { return "" }
    return $inst
}

# Whether tst_mbist_en or an MBIST register steers a gate through its other inputs
proc mbist_steered {inst wrapper} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set source [net_source [$iterm getNet]]
        if {$source eq [list port tst_mbist_en]} { return 1 }
        if {[lindex $source 0] ne "pin"} continue
        set name [plain_name [[lindex $source 1] getInst]]
        if {[string match u_mbist.* $name]} { return 1 }
        foreach prefix {bist_ compare_enable expect_} {
            if {[string first "$wrapper.$prefix" $name] == 0} { return 1 }
        }
    }
    return 0
}

# Index the macros, the wrappers' fail registers and the controller's fail samples
set macros {}
set fail_registers {}
set fail_samples {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[[$inst getMaster] isBlock]} {
        set number [macro_number $name]
        if {$number < 0} { fail "no MBIST number for macro $name" }
        if {[dict exists $macros $number]} { fail "macros [dict get $macros $number] and $name share number $number" }
        dict set macros $number $inst
    } elseif {[regexp {^(.*)\.bist_fail\$} $name -> wrapper]} {
        dict lappend fail_registers $wrapper $inst
    } elseif {[regexp "^$controller\\.fail_sample\\\[(\\d+)\\\]" $name -> bit]} {
        dict set fail_samples $inst $bit
    }
}
puts "view_collars: [dict size $macros] macros, [dict size $fail_registers] wrapper fail registers,\
    [dict size $fail_samples] fail samples in $controller"
if {[dict size $macros] != $macro_count} { fail "[dict size $macros] macros, not $macro_count" }

set lines {}
set problems {}
set input_total 0
set read_total 0
set unused_total 0
foreach number [lsort -integer [dict keys $macros]] {
    set macro [dict get $macros $number]
    set name [plain_name $macro]
    set master [[$macro getMaster] getName]
    set wrapper [string range $name 0 end-[string length .u_macro]]

    # Find the wrapper's fail register and the comparator in front of it
    if {![dict exists $fail_registers $wrapper] || [llength [dict get $fail_registers $wrapper]] != 1} {
        lappend problems "$name: no single bist_fail register in $wrapper"
        continue
    }
    set fail_register [dict get $fail_registers $wrapper]
    set comparator [lindex [fanin_cone [data_nets $fail_register]] 0]

    # Follow the fail register to the controller's fail sample, whose bit must be the macro number
    set bits {}
    foreach iterm [$fail_register getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [net_loads [$iterm getNet]] {
            set load_inst [$load getInst]
            if {[dict exists $fail_samples $load_inst] && [[$load getMTerm] getName] eq "D"} {
                dict set bits [dict get $fail_samples $load_inst] 1
            }
        }
    }
    if {[dict keys $bits] ne $number} {
        lappend problems "$name: its fail register reaches fail sample bits [list [dict keys $bits]], not $number"
    }

    # Collar gate of each input but the clocks
    set gates {}
    set input_lines {}
    foreach iterm [$macro getITerms] {
        set mterm [$iterm getMTerm]
        if {![$iterm isInputSignal] || [$mterm getSigType] in {POWER GROUND CLOCK}} continue
        set pin [$mterm getName]
        if {$pin in {clk rclk wclk}} continue
        set gate [collar_gate $iterm $wrapper]
        if {$gate eq ""} {
            lappend problems "$name/$pin has no collar gate in front"
            continue
        }
        lappend gates $gate
        lappend input_lines "input $number $pin [plain_name $gate] [[$gate getMaster] getName]"
    }
    incr input_total [llength $input_lines]

    # Controller engine behind the collar's test registers
    set engines {}
    set test_registers {}
    foreach register [lindex [fanin_cone [concat {*}[lmap gate $gates {data_nets $gate}]]] 1] {
        if {[string first "$wrapper.bist_" [plain_name $register]] == 0} { lappend test_registers $register }
    }
    set controller_registers [lindex [fanin_cone [concat {*}[lmap register $test_registers {data_nets $register}]]] 1]
    foreach register $controller_registers {
        if {[regexp "^$controller\\.(g_ctrl\\\[\\d+\\\])\\." [plain_name $register] -> engine]} {
            dict set engines $engine 1
        }
    }
    set engine [engine_of $name]
    if {[dict keys $engines] ne [list $engine]} {
        lappend problems "$name: the collar's test registers come from engines {[join [dict keys $engines] {, }]}, not $engine"
    }

    # Direct read path: functional loads through buffers, and the comparator's taps
    set read_lines {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        set functional 0
        set steered 0
        set taps {}
        foreach load [net_loads [$iterm getNet]] {
            set load_inst [$load getInst]
            if {[dict exists $comparator $load_inst]} {
                lappend taps [plain_name $load_inst]
                continue
            }
            incr functional
            if {[cell_kind $load_inst] eq "gate" && [mbist_steered $load_inst $wrapper]} {
                incr steered
                lappend problems "$name/$pin reaches [plain_name $load_inst], which MBIST steers"
            }
        }
        if {![llength $taps]} { lappend problems "$name/$pin is tapped by no gate of the comparator" }
        set unused [expr {[string match u_undo_log_* $name] && [scan [lindex [split $pin {[]}] 1] %d] >= $entry_bits}]
        if {$unused && $functional} {
            lappend problems "$name/$pin lies above the $entry_bits-bit log entry but reaches $functional functional loads"
        } elseif {!$unused && !$functional} {
            lappend problems "$name/$pin reaches no functional logic"
        }
        incr unused_total $unused
        lappend read_lines "read $number $pin $functional $steered [join [lsort -unique $taps] ,]"
    }
    incr read_total [llength $read_lines]

    lappend lines "macro $number $name $master $controller $engine [plain_name $fail_register]"
    lappend lines {*}$input_lines {*}$read_lines
    puts "view_collars: macro $number $name: [llength $input_lines] collar gates, [llength $read_lines] read pins,\
        engine $engine, fail bit [dict keys $bits]"
}

# Write the definitions
set path $view_dir/vidalia_rcu.collars
file mkdir $view_dir
set out [open $path.new w]
puts $out "# Vidalia-RCU MBIST collar definitions"
puts $out "# Written by flow/view_collars.tcl from $input."
puts $out "#"
puts $out "# One record a line, fields separated by one space, the first field naming the record:"
puts $out "#   macros COUNT"
puts $out "#   macro NUMBER INSTANCE MASTER CONTROLLER ENGINE FAIL_REGISTER"
puts $out "#   input NUMBER PIN GATE GATE_CELL"
puts $out "#   read NUMBER PIN LOADS STEERED TAPS"
puts $out "# NUMBER is the macro's MBIST number, which is also its bit in the controller's fail map. ENGINE is"
puts $out "# the March engine of CONTROLLER whose control word the wrapper takes, and FAIL_REGISTER ends the"
puts $out "# wrapper's comparator. Each input other than a clock passes exactly one collar gate, GATE, found back"
puts $out "# through buffers and inverters. On each read-data pin, LOADS counts the functional inputs reached through"
puts $out "# buffers and inverters, and STEERED counts those that tst_mbist_en or an MBIST register also drives, which"
puts $out "# must be 0. TAPS lists the comparator gates that the pin feeds, separated by commas. LOADS is 0 on"
puts $out "# the undo log macros' read pins from bit $entry_bits up, which lie above the log entry, so that only"
puts $out "# the comparator reads them."
puts $out "macros [dict size $macros]"
foreach line $lines { puts $out $line }
close $out

if {[llength $problems]} {
    file rename -force $path.new $path.rejected
    file delete $path
    foreach problem $problems { puts "FAIL view_collars: $problem" }
    fail "[llength $problems] problems, the definitions are kept as $path.rejected"
}
file rename -force $path.new $path
puts "PASS view_collars: $path holds [dict size $macros] macros, $input_total inputs each behind one collar gate\
    and $read_total read-data pins with a comparator tap, all but $unused_total of them with a direct functional path"
