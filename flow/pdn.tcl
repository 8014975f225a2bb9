# Vidalia-RCU power grid

source flow/setup.tcl
load_stage 2_floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The rails on M1 and M2 reach the M9 straps by via stacks, which leave M3 to M7 for signals. M8 straps are
# kept to the macro grid: over the rows they cut the stacks of the rails of the other net, and those rows
# were left without supply. The M9 pitch of 5.4 um puts straps of both nets over every row piece that the
# floorplan leaves, down to its least width.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 1.5 -pitch 5.4 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 1

# Macro grid
# M5 straps cross the supply rails that every macro has on M4, and M8 straps join them to the M9 straps.
# The M8 to M9 cuts need a pitch of 0.114 um, or the GDS breaks the via spacing rule.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.6 -pitch 2.88 -offset 0.72
add_pdn_stripe -grid sram -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.16
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8}
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

save_stage 3_pdn
