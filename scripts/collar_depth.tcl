# SRAM collar depth

# Gates between a macro input pin and the nearest register, port or tie cell
set input_limit 1
# Functional gates between a slack read-data pin and its compare register: the lane select
# The collar adds none on any read path: a gate there that MBIST steers is a miss at any depth. The other
# macros' functional depth is only reported, as it is the read stage's timing and no collar matter.
set slack_read_limit 2
set read_walk 6
# A comparator's cone is a few reductions; a larger cone is taken as functional logic
set cone_limit 4000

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

proc plain_name {object} { string map {\\ ""} [$object getName] }

# Kind of an instance: macro, register, tie, buffer (buffers, inverters and hold cells) or gate
proc cell_kind {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return macro }
    set name [$master getName]
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} $name]} { return register }
    if {[string match TIE* $name]} { return tie }
    if {[regexp {^(BUF|INV|HB)} $name]} { return buffer }
    return gate
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

# Worst gate count from a register, port or tie cell to a net, with the path back to that source
# Buffers and inverters count as wire, because layout inserts them. The count stops growing past a few
# gates over the limit, which is all the verdict needs. In the functional mode, paths from the MBIST
# select and from MBIST registers are left out, which shows what the collar adds to the core's paths.
proc fanin_depth {net {mode all}} {
    global depth_of input_limit
    if {[dict exists $depth_of $mode $net]} { return [dict get $depth_of $mode $net] }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        set ports [lmap bterm [$net getBTerms] { $bterm getName }]
        if {![llength $ports]} {
            set result {-1 {}}
        } elseif {$mode eq "functional" && [lindex $ports 0] eq "tst_mbist_en"} {
            set result {-1 {}}
        } else {
            set result [list 0 [list "port [lindex $ports 0]"]]
        }
    } else {
        set inst [$driver getInst]
        switch [cell_kind $inst] {
            buffer {
                set result [fanin_depth [[$inst getFirstInput] getNet] $mode]
            }
            gate {
                set worst {-1 {}}
                # Mark the net first, so a combinational loop ends here
                dict set depth_of $mode $net {0 {loop}}
                foreach input [input_nets $inst] {
                    set candidate [fanin_depth $input $mode]
                    if {[lindex $candidate 0] > [lindex $worst 0]} { set worst $candidate }
                    if {[lindex $worst 0] > $input_limit + 3} break
                }
                if {[lindex $worst 0] < 0} {
                    set result {-1 {}}
                } else {
                    set result [list [expr {[lindex $worst 0] + 1}] \
                        [concat [list "[[$inst getMaster] getName] [plain_name $inst]"] [lindex $worst 1]]]
                }
            }
            default {
                set name [plain_name $inst]
                if {$mode eq "functional" && [regexp {(^|\.)bist_|^u_mbist\.} $name]} {
                    set result {-1 {}}
                } else {
                    set result [list 0 [list "[cell_kind $inst] $name"]]
                }
            }
        }
    }
    dict set depth_of $mode $net $result
    return $result
}

# Whether a gate is steered by the MBIST mode or by its wrapper's own registers, a few levels back
proc mbist_steered {inst wrapper {levels 3}} {
    foreach net [input_nets $inst] {
        for {set hops 0} {$hops < 16} {incr hops} {
            if {[llength [$net getBTerms]]} {
                foreach bterm [$net getBTerms] {
                    if {[$bterm getName] eq "tst_mbist_en"} { return 1 }
                }
                break
            }
            set driver [net_driver $net]
            if {$driver eq "NULL"} break
            set source [$driver getInst]
            set kind [cell_kind $source]
            if {$kind eq "buffer"} {
                set net [[$source getFirstInput] getNet]
                continue
            }
            if {$kind eq "register" && [string first "$wrapper." [plain_name $source]] == 0} { return 1 }
            if {$kind eq "gate" && $levels > 1 && [mbist_steered $source $wrapper [expr {$levels - 1}]]} { return 1 }
            break
        }
    }
    return 0
}

# Loads of a net, through buffers and inverters
proc net_loads {net} {
    set loads {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list port [$bterm getName]] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set kind [cell_kind $inst]
            if {$kind eq "buffer"} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            } else {
                lappend loads [list $kind $inst]
            }
        }
    }
    return $loads
}

# Registers, ports and macros at the end of a gate's forward cone, or {} past the cone limit
proc cone_ends {gate} {
    global cone_limit ends_of
    if {[dict exists $ends_of $gate]} { return [dict get $ends_of $gate] }
    set ends {}
    set pending [list $gate]
    set seen [dict create $gate 1]
    while {[llength $pending]} {
        set pending [lassign $pending inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [net_loads [$iterm getNet]] {
                lassign $load kind object
                if {$kind eq "gate"} {
                    if {![dict exists $seen $object]} {
                        dict set seen $object 1
                        lappend pending $object
                    }
                } elseif {$kind eq "port"} {
                    dict set ends "port $object" 1
                } else {
                    dict set ends [plain_name $object] 1
                }
            }
        }
        if {[dict size $seen] > $cone_limit} {
            set ends {}
            break
        }
    }
    set ends [dict keys $ends]
    dict set ends_of $gate $ends
    return $ends
}

proc run_check {} {
    global depth_of ends_of input_limit slack_read_limit read_walk
    set input $::env(COLLAR_INPUT)
    puts "collar: reading $input"
    load_design $input
    set block [ord::get_db_block]
    if {$block eq "NULL"} { error "no design in $input" }
    set depth_of {}
    set ends_of {}
    set examples [expr {[info exists ::env(COLLAR_EXAMPLES)] ? $::env(COLLAR_EXAMPLES) : 4}]

    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    puts "collar: [llength $macros] macros"

    # Expect two slack macros a lane and direction, eight checkpoint banks and four log macros
    set rtl_file [open rtl/vidalia_rcu.sv]
    set found [regexp {parameter\s+int\s+LANES\s*=\s*(\d+)} [read $rtl_file] -> lanes]
    close $rtl_file
    if {!$found} { error "no LANES parameter in rtl/vidalia_rcu.sv" }
    set expected [expr {4 * $lanes + 12}]
    if {[llength $macros] != $expected} { error "[llength $macros] macros, not $expected at $lanes lanes" }

    set failures 0
    set worst_input {-1 {} {}}
    set worst_core {-1 {} {}}
    set comparator_loads 0
    set register_loads 0
    foreach macro [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} $macros] {
        set name [plain_name $macro]
        if {![regexp {^(.*)\.u_macro$} $name -> wrapper]} { error "$name is not the u_macro of a wrapper" }
        set misses {}
        set macro_worst {-1 {} {}}
        set core_worst {-1 {} {}}
        set comparator 0
        set functional 0
        set read_depth 0
        foreach iterm [$macro getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin [$mterm getName]
            if {$pin in {clk rclk wclk}} continue
            set net [$iterm getNet]

            # Inputs: at most one gate before a register, port or tie
            if {[$iterm isInputSignal]} {
                if {$net eq "NULL"} {
                    lappend misses "$pin unconnected"
                    continue
                }
                lassign [fanin_depth $net] depth path
                if {$depth < 0} {
                    lappend misses "$pin undriven"
                    continue
                }
                if {$depth > [lindex $macro_worst 0]} { set macro_worst [list $depth $pin $path] }
                if {$depth > $input_limit} { lappend misses "$pin behind $depth gates: [join $path { < }]" }
                lassign [fanin_depth $net functional] core_depth core_path
                if {$core_depth > [lindex $core_worst 0]} { set core_worst [list $core_depth $pin $core_path] }
                continue
            }

            # Read data: registers, comparator gates, and functional gates that no MBIST signal steers
            if {$net eq "NULL"} continue
            set level [net_loads $net]
            for {set depth 0} {[llength $level] && $depth <= $read_walk} {incr depth} {
                set next_level {}
                foreach load $level {
                    lassign $load kind object
                    switch $kind {
                        register - port {
                            incr functional
                            if {$depth > $read_depth} { set read_depth $depth }
                        }
                        gate {
                            set ends [cone_ends $object]
                            set foreign {}
                            foreach end $ends {
                                if {[string first "$wrapper.bist_fail" $end] != 0} { lappend foreign $end }
                            }
                            if {$depth == 0 && [llength $ends] && ![llength $foreign]} {
                                incr comparator
                                continue
                            }
                            if {[mbist_steered $object $wrapper]} {
                                lappend misses "$pin passes [[$object getMaster] getName] [plain_name $object], which MBIST steers"
                            }
                            foreach iterm [$object getITerms] {
                                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                                    set next_level [concat $next_level [net_loads [$iterm getNet]]]
                                }
                            }
                        }
                        default { lappend misses "$pin feeds the $kind [plain_name $object]" }
                    }
                }
                set level [lsort -unique $next_level]
            }
            if {[llength $level]} { set read_depth [expr {$read_walk + 1}] }
        }
        set depth_text [expr {$read_depth > $read_walk ? "more than $read_walk" : $read_depth}]
        if {[string match u_slack_* $wrapper] && $read_depth > $slack_read_limit} {
            lappend misses "read data pass $depth_text functional gates to a register, more than $slack_read_limit"
        }
        incr comparator_loads $comparator
        incr register_loads $functional
        if {[lindex $macro_worst 0] > [lindex $worst_input 0]} {
            set worst_input [list [lindex $macro_worst 0] "$name/[lindex $macro_worst 1]" [lindex $macro_worst 2]]
        }
        if {[lindex $core_worst 0] > [lindex $worst_core 0]} {
            set worst_core [list [lindex $core_worst 0] "$name/[lindex $core_worst 1]" [lindex $core_worst 2]]
        }
        if {[llength $misses]} {
            incr failures
            set by_pin {}
            foreach miss $misses {
                regexp {^([A-Za-z_]+)} $miss -> bus
                dict incr by_pin $bus
            }
            puts "FAIL $name: [llength $misses] misses ([join [lmap {bus count} $by_pin {list $bus $count}] {, }]);\
                functional inputs behind [lindex $core_worst 0] gate(s) at most; read data through $depth_text functional gate(s); such as"
            foreach miss [lrange $misses 0 [expr {$examples - 1}]] { puts "    $miss" }
        } else {
            puts [format "PASS %s: inputs behind %d gate(s) at most (%s); read data to %d register pins through %s functional gate(s), and to %d comparator gates" \
                $name [lindex $macro_worst 0] [lindex $macro_worst 1] $functional $depth_text $comparator]
        }
    }

    lassign $worst_input depth pin path
    puts "collar: worst input $pin, $depth gate(s): [join $path { < }]"
    lassign $worst_core depth pin path
    puts "collar: worst input on a functional path $pin, $depth gate(s): [join $path { < }]"
    puts "collar: read data reach $register_loads register pins and $comparator_loads comparator gates"
    set passed [expr {$failures == 0}]
    puts "[expr {$passed ? "PASS" : "FAIL"}] collar_depth: $failures of [llength $macros] macros miss\
        (inputs at most $input_limit gate, no MBIST gate on read data, slack read data through at most $slack_read_limit gates)"
    return $passed
}

if {[catch run_check passed]} {
    puts "FAIL collar_depth: $passed"
    exit 1
}
exit [expr {!$passed}]
