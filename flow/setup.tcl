# Vidalia-RCU flow setup

set design_top vidalia_rcu
set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set sram_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128}

# Libraries of each corner
# A stage script may set flow_corners before it sources this file; the slow corner alone is the default.
# The SRAM macros have one typical view, which serves every corner.
set corner_pvt {slow SS fast FF typical TT}
if {![info exists flow_corners]} {
    set flow_corners slow
}
set corner_option {}
if {[llength $flow_corners] > 1} {
    define_corners {*}$flow_corners
}
foreach corner $flow_corners {
    if {[llength $flow_corners] > 1} {
        set corner_option [list -corner $corner]
    }
    set pvt [dict get $corner_pvt $corner]
    foreach vt {RVT LVT SLVT} {
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
        foreach group {AO OA SIMPLE} {
            read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_${group}_${vt}_${pvt}_nldm_211120.lib.gz
        }
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
    }
    foreach cell $sram_masters {
        read_liberty {*}$corner_option $lib_dir/$cell.lib
    }
}

# Cells that repair may not use
# Plain flops stay barred after the scan swap, and the smallest drive strengths crowd M1 pin access.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Load a stage's database and its constraints
# Stages from the clock tree on (5 and up) read the constraints against the built tree.
proc load_stage {stage {mode func}} {
    global flow_dir platform_dir dont_use_cells
    read_db $flow_dir/$stage.odb
    set built [expr {[scan $stage %d] >= 5}]
    if {$built} { set ::clock_tree_built 1 }
    read_sdc constraints/vidalia_rcu_$mode.sdc
    if {$built} { set_propagated_clock [all_clocks] }
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal M2-M7 -clock M2-M7
    set_dont_use $dont_use_cells
}

proc save_stage {stage} {
    global flow_dir
    write_db $flow_dir/$stage.odb
    puts "flow: saved $flow_dir/$stage.odb"
}

# Slack of each corner, in the functional and MBIST modes
# The two modes differ only in tst_mbist_en, so the MBIST figures are read with that one value switched.
proc report_corners {label} {
    global flow_corners
    foreach mode {func mbist} value {0 1} {
        set_case_analysis $value [get_ports tst_mbist_en]
        foreach corner $flow_corners {
            set options [expr {[llength $flow_corners] > 1 ? [list -corner $corner] : {}}]
            puts [format "timing: %s %s %s setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $label $mode $corner \
                [sta::worst_slack -max {*}$options] [sta::total_negative_slack -max {*}$options] \
                [sta::worst_slack -min {*}$options] [sta::total_negative_slack -min {*}$options]]
        }
    }
    set_case_analysis 0 [get_ports tst_mbist_en]
}
