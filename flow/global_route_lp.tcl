source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/clock.tcl
source $flow_dir/clock_lp.tcl
source $flow_dir/repair_lp.tcl
source $flow_dir/clock_lp_drivers.tcl

# Global route of the derivative, read in functional mode with the scan
# enable at 0. Shift mode's hold is repaired after detailed routing.
set routed 0
open_corner_stage 7_cts
read_mode func
set pairs [macro_gate_pairs]
set report $build/8_1_groute.rpt
set out [open $report w]

# ROUTE
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build/8_1_groute_congestion.rpt
estimate_parasitics -global_routing
puts $out "global route, func: [corner_slacks]"

# REPAIR
# The routed clock wires move the taps and the macro pins a little, so both
# are trimmed again first: the gate taps follow their register taps' new
# delay buffers, gate taps and drivers take new sizes, and drivers still
# off the aim new places, twice, since a move also loads the gate tap's
# other drivers. Setup and then hold are repaired on the routed wires
# inside one incremental session.
global_route -start_incremental
balance_taps -global_routing
follow_tap_balance
size_gate_taps $pairs -global_routing $clock_macro_aim
keep_gate_drivers $pairs
for {set pass 0} {$pass < 2} {incr pass} {
  size_gate_drivers $pairs $clock_macro_aim
  move_gate_drivers $pairs
}
size_gate_drivers $pairs $clock_macro_aim
report_gate_drivers $out $pairs
report_macro_gates $out $pairs
repair_timing -setup -setup_margin $setup_margin
estimate_parasitics -global_routing
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $build/8_1_groute_congestion.rpt
check_placement

estimate_parasitics -global_routing
puts $out "after repair, func: [corner_slacks]"
report_gate_enables $out $pairs
close $out

report_design_area >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $report
report_wire_length -summary -global_route >> $report

save_stage 8_1_groute
