# Vidalia-RCU synthesis

set top $::env(DESIGN_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
file mkdir $out_dir/reports

set_thread_count $::env(SYNTH_THREADS)

# Slow corner libraries, RVT first for the time unit
set cell_libs {}
foreach vt {RVT LVT SLVT} {
    lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
        lappend cell_libs $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
    lappend cell_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
set sram_cells {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128}
set sram_libs [lmap cell $sram_cells { string cat $lib_dir/$cell.lib }]
read_liberty {*}$cell_libs {*}$sram_libs

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef {*}[lmap cell $sram_cells { string cat $lef_dir/$cell.lef }]

# Barred cells
# Flops without a scan twin, and scan flops themselves, are barred: placement swaps every DFFHQN for SDFHx1.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Registers as written
# Keep every register of the RTL, constant and equal ones too, so that the RTL check pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set rtl_options [list -top $top]
set rtl_files {}
set list_file [open $::env(RTL_FILELIST)]
foreach word [regsub -all -line {//.*$|#.*$} [read $list_file] ""] {
    if {[string match +incdir+* $word]} {
        foreach dir [lrange [split $word +] 2 end] { if {$dir ne ""} { lappend rtl_options -include $dir } }
    } elseif {[string match +define+* $word]} {
        foreach define [lrange [split $word +] 2 end] { if {$define ne ""} { lappend rtl_options -define $define } }
    } else {
        lappend rtl_files $word
    }
}
close $list_file
foreach cell $sram_cells { lappend rtl_options -blackbox $cell }
read_rtl {*}$rtl_options {*}$rtl_files
link_design $top

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Instantiated clock gates
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

# Build
synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/reports/results.txt
report_cell_usage -flat > $out_dir/reports/cells.txt
report_design_area > $out_dir/reports/area.txt
report_checks -path_count 20 > $out_dir/reports/paths.txt

write_netlist -flat $out_dir/[string cat $top .v]
