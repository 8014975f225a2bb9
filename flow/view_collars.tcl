# Vidalia-RCU collar definitions

source flow/setup.tcl
set view_dir $::env(VIEW_DIR)
read_db $flow_dir/6_final.odb
set block [ord::get_db_block]

proc plain_name {object} { string map {\\ ""} [$object getName] }

# MBIST macro number of a wrapper
# Slack AB lane l holds numbers 2l and 2l+1, slack BA 16 more, the checkpoint banks 32 to 39 and the log
# macros 40 to 43, as the interface numbers them.
proc macro_number {name} {
    if {[regexp {^u_slack_(ab|ba)\.g_lane\[(\d+)\]\.u_sram_(lo|hi)\.} $name -> direction lane half]} {
        return [expr {($direction eq "ba" ? 16 : 0) + 2 * $lane + ($half eq "hi")}]
    }
    if {[regexp {^u_checkpoint\.g_bank\[(\d+)\]\.} $name -> bank]} {
        return [expr {32 + $bank}]
    }
    if {[regexp {^u_undo_log_(ab|ba)\.g_macro\[(\d+)\]\.} $name -> direction index]} {
        return [expr {40 + ($direction eq "ba" ? 2 : 0) + $index}]
    }
    error "views: no MBIST number for macro $name"
}

# Collar gate in front of a macro input
# Hold and repair buffers may stand between the gate and the pin, so the walk passes buffers and inverter
# pairs back to the first other cell, which must be the collar's AO22.
proc collar_gate {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "NULL"} { return "" }
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return [list [plain_name $driver] $master]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Write one line a macro input
set out [open $view_dir/vidalia_rcu.collars w]
puts $out "# Vidalia-RCU collar definitions, written by flow/view_collars.tcl from $flow_dir/6_final.odb"
puts $out "# macro_number macro_instance master pin collar_gate gate_cell"
set macros 0
set pins 0
set missing {}
foreach inst [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set name [plain_name $inst]
    set number [macro_number $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND CLOCK} || ![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin in {clk rclk wclk}} continue
        set gate [collar_gate $iterm]
        if {$gate eq "" || ![string match *u_collar* [lindex $gate 0]]} {
            lappend missing "$name/$pin"
            continue
        }
        puts $out [format "%2d %s %s %s %s %s" $number $name [[$inst getMaster] getName] $pin {*}$gate]
        incr pins
    }
    incr macros
}
close $out
puts "views: $view_dir/vidalia_rcu.collars, $pins inputs of $macros macros"
if {[llength $missing]} {
    error "views: [llength $missing] macro inputs have no collar gate in front, such as [lrange $missing 0 3]"
}
