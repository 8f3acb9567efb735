source [file join [file dirname [info script]] cts_lp.tcl]
source $flow_dir/clock_lp_drivers.tcl

# GATE DRIVERS
# The gate tree stage (cts_lp.tcl) has hung each macro gate on a tree net
# near it and saved that tree. Every gate is taken off it again and fed
# through a driver of its own from a gate tap, and the tree is saved once
# more.
set pairs [macro_gate_pairs]
release_macro_gates $pairs
set homes [add_gate_taps $pairs]
set index 0
foreach pair $pairs home $homes {
  set inst [lindex $pair 0]
  set_gate_driver $inst $index $home $gate_driver_buffer [driver_place $home $inst 0.5]
  incr index
}
detailed_placement
estimate_parasitics -placement

size_gate_taps $pairs -placement -1
place_gate_drivers $pairs
keep_gate_drivers $pairs
detailed_placement
check_placement
estimate_parasitics -placement

set report $build/7_1_tree.rpt
set out [open $report a]
puts $out "\ngate drivers, func: [corner_slacks]"
report_gate_drivers $out $pairs
report_macro_gates $out $pairs
report_gate_enables $out $pairs
close $out
report_clock_skew >> $report

save_stage 7_1_tree
