# Vidalia-RCU parasitics of a routed stage

# Extraction drops the router's patches from the database in memory, so it runs in a session of its own that
# writes nothing but the SPEF. The platform has one set of extraction rules, which serves every corner.
set flow_corners $::env(SPEF_CORNER)
source flow/setup.tcl
set stage $::env(SPEF_STAGE)
load_stage $stage
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
puts "spef: $::env(SPEF_FILE) for the $flow_corners corner"
