# Vidalia-RCU release 1.1 ECO

set flow_corners {slow fast}
source flow/setup.tcl
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir/reports
load_stage 6_final
set block [ord::get_db_block]
foreach corner $flow_corners {
    read_spef -corner $corner $flow_dir/6_final.spef
}

# Record the start layout
set start_master {}
set start_location {}
foreach inst [$block getInsts] {
    dict set start_master [$inst getName] [[$inst getMaster] getName]
    dict set start_location [$inst getName] [$inst getLocation]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set start_pins {}
foreach net [$block getNets] {
    dict set start_pins [$net getName] [net_pins $net]
}

# Find the registers that change
set count_registers {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_ras\.g_count\[([01])\]\.(low|high|low_full|high_full)(\[[0-7]\])?\$} $name -> half field bit]} {
        dict lappend count_registers $half [list $inst "$field$bit"]
    }
}
foreach half {0 1} {
    if {[llength [dict get $count_registers $half]] != 18} {
        error "eco: half $half has [llength [dict get $count_registers $half]] count registers, not 18"
    }
}
proc register {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no register $name" }
    return $inst
}
set err_clear [register {u_regs.err_clear$_SDFF_PP0_}]
set reg_err [register {u_regs.reg_err$_SDFF_PP0_}]
set read_bit0 [register {u_regs.reg_rdata[0]$_DFFE_PP_}]
set read_bit1 [register {u_regs.reg_rdata[1]$_DFFE_PP_}]

# Slack at the changed registers before the ECO
set endpoints [list $reg_err $read_bit0 $read_bit1]
foreach half {0 1} {
    foreach entry [dict get $count_registers $half] { lappend endpoints [lindex $entry 0] }
}
proc endpoint_slack {endpoints file_name} {
    set out [open $file_name w]
    puts $out "# register D pin, worst setup slack at SS and hold slack at FF in ps, functional mode"
    foreach inst $endpoints {
        set pin [get_pins -quiet "[$inst getName]/D"]
        if {$pin eq ""} { error "eco: no D pin on [$inst getName]" }
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        puts $out [format "%s %.1f %.1f" [string map {\\ {}} [$inst getName]] $setup $hold]
    }
    close $out
}
endpoint_slack $endpoints $eco_dir/reports/eco_slack_before.txt
puts "eco: slack of [llength $endpoints] changed registers written to $eco_dir/reports/eco_slack_before.txt"

# Open the routing for change
remove_fillers
global_route -start_incremental

# Net helpers
# Each SDFHx1 drives QN only; the true value is taken from an inverter that already reads QN.
proc output_net {inst} {
    return [[$inst findITerm QN] getNet]
}
proc true_net {inst} {
    foreach iterm [[output_net $inst] getITerms] {
        set load [$iterm getInst]
        if {[string match INV* [[$load getMaster] getName]] && [$iterm isInputSignal]} {
            return [[$load findITerm Y] getNet]
        }
    }
    error "eco: no inverter reads [$inst getName]/QN"
}
proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}
proc new_cell {master name near pins} {
    set block [ord::get_db_block]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$cell eq "NULL"} { error "eco: cannot create $name ($master)" }
    dict for {pin net} $pins {
        [$cell findITerm $pin] connect $net
    }
    $cell setLocation {*}[$near getLocation]
    $cell setPlacementStatus PLACED
    lappend ::eco_cells $cell
    return $cell
}
set eco_cells {}

# Give a register a gate in front of its D pin, whose data_pin takes the old D net
proc gate_input {register master name data_pin pins} {
    set data [[$register findITerm D] getNet]
    set gated [new_net "${name}_d"]
    [$register findITerm D] disconnect
    [$register findITerm D] connect $gated
    dict set pins $data_pin $data
    dict set pins Y $gated
    new_cell $master $name $register $pins
}

# Address and request from the register crossing
set address_bits {}
for {set bit 2} {$bit <= 7} {incr bit} {
    dict set address_bits $bit [register "u_ahb.reg_addr\[$bit\]\$_DFFE_PP_"]
}
set request [register {u_ahb.reg_req$_SDFF_PP0_}]
set write [register {u_ahb.reg_write$_DFFE_PP_}]
proc address_inverted {bit} { return [output_net [dict get $::address_bits $bit]] }

# Reset of the clk domain, from the reset tree net nearest a place
# The synchronizer's bypass drives the domain's reset through buffers only, so every net below it carries rst_n.
proc reset_net_near {inst} {
    set root [[[register u_rst_sync.u_bypass] findITerm Y] getNet]
    lassign [$inst getLocation] x y
    set best $root
    set best_distance 1e12
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
                lappend nets [[$load findITerm Y] getNet]
            }
        }
    }
    return $best
}

# Add the count clear register beside err_clear
# It takes err_clear's clock leaf and scan enable net, so it joins the same branch of the tree.
set count_clear [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] {u_regs.count_clear$_SDFF_PP0_}]
[$count_clear findITerm CLK] connect [[$err_clear findITerm CLK] getNet]
[$count_clear findITerm SE] connect [[$err_clear findITerm SE] getNet]
$count_clear setLocation {*}[$err_clear getLocation]
$count_clear setPlacementStatus PLACED
lappend eco_cells $count_clear
set count_clear_inverted [new_net eco_count_clear_n]
[$count_clear findITerm QN] connect $count_clear_inverted
puts "eco: count clear register on clock net [[[$err_clear findITerm CLK] getNet] getName]"

# Decode a write to ERR_COUNT (offset 0x38, word 0x0E)
# The address gates sit beside the address registers, so that their QN nets stay short.
set address_anchor [dict get $address_bits 4]
set low_zero [new_net eco_addr_7_6_2_zero]
new_cell AND3x1_ASAP7_75t_R eco_addr_7_6_2_zero_gate $address_anchor [list A [address_inverted 7] \
    B [address_inverted 6] C [address_inverted 2] Y $low_zero]
set high_ones [new_net eco_addr_5_4_3_one]
new_cell NOR3x1_ASAP7_75t_R eco_addr_5_4_3_one_gate $address_anchor [list A [address_inverted 5] \
    B [address_inverted 4] C [address_inverted 3] Y $high_ones]
set not_count_offset [new_net eco_not_err_count]
new_cell NAND2x1_ASAP7_75t_R eco_not_err_count_gate $reg_err [list A $low_zero B $high_ones Y $not_count_offset]
set count_clear_next [new_net eco_count_clear_next]
new_cell AND5x1_ASAP7_75t_R eco_count_clear_next_gate $count_clear [list A $low_zero B $high_ones \
    C [true_net $write] D [true_net $request] E [reset_net_near $count_clear] Y $count_clear_next]
[$count_clear findITerm D] connect $count_clear_next

# Answer the ERR_COUNT write with OKAY
gate_input $reg_err AND2x2_ASAP7_75t_R eco_reg_err_gate A [list B $not_count_offset]

# Read ID version 2: bit 0 falls and bit 1 rises on a read of offset 0
set mid_zero [new_net eco_addr_5_4_3_zero]
new_cell AND3x1_ASAP7_75t_R eco_addr_5_4_3_zero_gate $address_anchor [list A [address_inverted 5] \
    B [address_inverted 4] C [address_inverted 3] Y $mid_zero]
set id_access [new_net eco_id_access]
new_cell AND4x1_ASAP7_75t_R eco_id_access_gate $read_bit0 [list A $low_zero B $mid_zero \
    C [true_net $request] D [reset_net_near $read_bit0] Y $id_access]
set not_id_access [new_net eco_not_id_access]
new_cell INVx1_ASAP7_75t_R eco_not_id_access_inverter $read_bit0 [list A $id_access Y $not_id_access]
gate_input $read_bit0 AND2x2_ASAP7_75t_R eco_read_bit0_gate A [list B $not_id_access]
gate_input $read_bit1 AO21x2_ASAP7_75t_R eco_read_bit1_gate B [list A1 $id_access A2 [output_net $write]]

# Clear each half of the count
# In the clear's cycle the low byte's bit 0 takes the half's event without the saturation term.
set ras_valid [register {u_ras.ras_valid$_SDFF_PP0_}]
set ras_class2 [register {u_ras.ras_class[2]$_DFFE_PP_}]
set count_clear_true [new_net eco_count_clear]
new_cell INVx2_ASAP7_75t_R eco_count_clear_inverter $count_clear [list A $count_clear_inverted Y $count_clear_true]
foreach half {0 1} {
    foreach entry [dict get $count_registers $half] {
        lassign $entry inst field
        if {$field eq "low\[0\]"} { set low_bit $inst }
    }
    set class_net [expr {$half ? [true_net $ras_class2] : [output_net $ras_class2]}]
    set event_net [new_net eco_clear_event_$half]
    new_cell AND4x1_ASAP7_75t_R eco_clear_event_gate_$half $low_bit [list A $count_clear_true \
        B [reset_net_near $low_bit] C [true_net $ras_valid] D $class_net Y $event_net]
    dict set clear_events $half $event_net
}

# Buffer the clear for the count registers near the clear register and those far from it
# The high byte of one half lies in the south band, 55 um from the rest. Both buffers sit beside the clear
# register, so that its QN drives short wires only.
lassign [$count_clear getLocation] clear_x clear_y
foreach side {near far} {
    set clear_branch [new_net eco_count_clear_n_$side]
    new_cell BUFx4_ASAP7_75t_R eco_count_clear_buffer_$side $count_clear [list A $count_clear_inverted Y $clear_branch]
    dict set clear_branches $side $clear_branch
}
foreach half {0 1} {
    foreach entry [dict get $count_registers $half] {
        lassign $entry inst field
        lassign [$inst getLocation] x y
        set side [expr {abs($x - $clear_x) + abs($y - $clear_y) < 25000 ? "near" : "far"}]
        set clear_branch [dict get $clear_branches $side]
        set name "eco_count_${half}_[string map {[ _ ] {}} $field]_gate"
        if {$field eq "low\[0\]"} {
            gate_input $inst AO21x2_ASAP7_75t_R $name A1 [list A2 $clear_branch B [dict get $clear_events $half]]
        } else {
            gate_input $inst AND2x2_ASAP7_75t_R $name A [list B $clear_branch]
        }
    }
}
puts "eco: [llength $eco_cells] cells added before scan stitching"

# Read the scan chains from the database
# Each chain runs back from its scan output through the output buffer, then from each flop's SI and each
# lockup latch's D to its scan input. Repair put buffers and inverter pairs on some of the flops' QN nets, which
# the scan path passes too.
proc clock_root {net} {
    global clock_roots
    if {[info exists clock_roots($net)]} { return $clock_roots($net) }
    set root ""
    foreach bterm [$net getBTerms] { set root [$bterm getName] }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            foreach pin {A CLK} {
                set input [$driver findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set root [clock_root [$input getNet]]
                    break
                }
            }
        }
    }
    set clock_roots($net) $root
    return $root
}
proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}
proc read_chain {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "tst_so\[$chain\]"] getNet]
    set elements {}
    while {![llength [$net getBTerms]] || [[lindex [$net getBTerms] 0] getName] ne "tst_si\[$chain\]"} {
        set driver [scan_driver $net]
        if {$driver eq "NULL"} { error "eco: chain $chain stops at net [$net getName]" }
        set master [[$driver getMaster] getName]
        set name [string map {\\ {}} [$driver getName]]
        if {[string match SDFH* $master]} {
            set elements [linsert $elements 0 "$name flop [clock_root [[$driver findITerm CLK] getNet]]"]
            set net [[$driver findITerm SI] getNet]
        } elseif {[string match DLL* $master]} {
            set elements [linsert $elements 0 "$name latch [clock_root [[$driver findITerm CLK] getNet]]"]
            set net [[$driver findITerm D] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "eco: chain $chain passes $master [$driver getName]"
        }
    }
    return $elements
}
proc flop_count {elements} {
    return [llength [lsearch -all $elements "* flop *"]]
}

# Stitch the register at the end of the shortest chain
# Of the shortest chains that end on a clk flop, the one whose last flop and output buffer lie nearest the
# register gets it, to keep the two scan nets short.
set chain_count 24
set chain_elements {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    dict set chain_elements $chain [read_chain $chain]
}
set shortest [tcl::mathfunc::min {*}[lmap chain [dict keys $chain_elements] { flop_count [dict get $chain_elements $chain] }]]
set chosen ""
set chosen_distance 1e12
dict for {chain elements} $chain_elements {
    if {[flop_count $elements] != $shortest || [lindex [lindex $elements end] 2] ne "clk"} continue
    set output_buffer [scan_driver [[$block findBTerm "tst_so\[$chain\]"] getNet]]
    set last_flop [scan_driver [[$output_buffer findITerm A] getNet]]
    set distance 0
    foreach inst [list $output_buffer $last_flop] {
        lassign [$inst getLocation] x y
        set distance [expr {$distance + abs($x - $clear_x) + abs($y - $clear_y)}]
    }
    if {$distance < $chosen_distance} {
        set chosen $chain
        set chosen_distance $distance
    }
}
if {$chosen eq ""} { error "eco: no chain of $shortest flops ends on a clk flop" }
# Each scan net gets a buffer beside its driver, so that neither the last flop's QN nor the clear's QN drives
# the long wire, which would slow their functional loads.
set output_buffer [scan_driver [[$block findBTerm "tst_so\[$chosen\]"] getNet]]
set chain_end [[$output_buffer findITerm A] getNet]
set scan_in [new_net eco_count_clear_scan_in]
new_cell BUFx2_ASAP7_75t_R eco_scan_in_buffer [scan_driver $chain_end] [list A $chain_end Y $scan_in]
[$count_clear findITerm SI] connect $scan_in
set scan_out [new_net eco_count_clear_scan_out]
new_cell BUFx4_ASAP7_75t_R eco_scan_out_buffer $count_clear [list A $count_clear_inverted Y $scan_out]
[$output_buffer findITerm A] disconnect
[$output_buffer findITerm A] connect $scan_out
puts "eco: count clear register stitched at the end of chain $chosen, after [lindex [lindex [dict get $chain_elements $chosen] end] 0]"

# Place the new cells in free sites near their loads
# Every start cell is locked, so the legalizer moves only the new ones.
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $eco_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_location $name]} continue
    if {[dict get $start_location $name] ne [$inst getLocation] || [dict get $start_master $name] ne [[$inst getMaster] getName]} {
        lappend moved $name
    }
}
if {[llength $moved]} { error "eco: [llength $moved] start cells moved or resized, such as [lrange $moved 0 2]" }
puts "eco: [llength $eco_cells] cells added and placed, no start cell moved or resized"

# Supply pins of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Remove the wires of every net whose pins changed
set changed_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} continue
    lappend changed_nets $name
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set changed_out [open $eco_dir/reports/eco_changed_nets.txt w]
foreach name [lsort $changed_nets] { puts $changed_out [string map {\\ {}} $name] }
close $changed_out
puts "eco: [llength $changed_nets] nets with changed pins, listed in $eco_dir/reports/eco_changed_nets.txt"

# Route the changed nets
global_route -end_incremental
estimate_parasitics -global_routing
report_corners eco_global_route
detailed_route -output_drc $eco_dir/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# Filler cells, as in the start layout
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# Every cell on the supply nets
set unjoined {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { lappend unjoined [$inst getName] }
    }
}
if {[llength $unjoined]} {
    error "eco: [llength $unjoined] supply pins on no net, such as [lrange $unjoined 0 2]"
}
puts "eco: every supply pin is on its net"

# Write the chain list of the changed database
set chain_out [open $eco_dir/scan_chains.txt w]
puts $chain_out "# Scan chains of vidalia_rcu, from the scan input to the scan output, read from the release 1.1 layout."
puts $chain_out "# Every SDFHx1 drives QN, so each flop inverts the shifted value; a lockup latch does not."
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set elements [read_chain $chain]
    set length [flop_count $elements]
    lappend lengths $length
    if {$chain != $chosen && $elements ne [dict get $chain_elements $chain]} { error "eco: chain $chain changed" }
    puts $chain_out "chain $chain tst_si\[$chain\] tst_so\[$chain\] length $length"
    foreach element $elements { puts $chain_out "  $element" }
}
close $chain_out
puts "eco: chain $chosen has [lindex $lengths $chosen] flops; chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops written to $eco_dir/scan_chains.txt"

# Save the ECO database
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v
puts "eco: saved $eco_dir/6_final.odb"
