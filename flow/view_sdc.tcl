# Vidalia-RCU constraints of one mode against the built tree

set mode $::env(VIEW_MODE)
source flow/setup.tcl
load_stage 6_final $mode
set path $::env(VIEW_DIR)/vidalia_rcu_$mode.sdc
write_sdc $path.new

# Name the script and the layout above the writer's own header
set channel [open $path.new]
set text [read $channel]
close $channel
set channel [open $path w]
puts $channel "# Vidalia-RCU $mode mode constraints, written by flow/view_sdc.tcl from $flow_dir/6_final.odb"
puts -nonewline $channel $text
close $channel
file delete $path.new
puts "views: $path"
