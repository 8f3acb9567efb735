source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/clock.tcl
source $flow_dir/clock_lp.tcl
source $flow_dir/repair_lp.tcl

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
# are trimmed again first, the gates by size, source and delay buffer. Setup
# and then hold are repaired on the routed wires inside one incremental
# session.
global_route -start_incremental
balance_taps -global_routing
trim_macro_gates $pairs -global_routing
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
