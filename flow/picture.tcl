# Vidalia-RCU layout picture

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach cell {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128} {
    read_lef $lef_dir/$cell.lef
}
read_def $::env(PICTURE_DEF)

# Layers left out of the picture, all wiring by default
set hidden {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
if {[info exists ::env(PICTURE_HIDE)]} {
    set hidden $::env(PICTURE_HIDE)
}
set options {}
foreach layer $hidden {
    lappend options -display_option [list Layers/$layer false]
}
set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$options $::env(PICTURE)
