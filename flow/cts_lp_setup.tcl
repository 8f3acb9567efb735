source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/clock.tcl
source $flow_dir/clock_lp.tcl
source $flow_dir/repair_lp.tcl

# Functional mode with the scan enable at 0, for setup after the hold
# repairs of both modes.
set routed 0
open_repair_stage 7_4_limits func
set report $build/7_cts.rpt
set out [open $report w]
puts $out "after the hold repairs, func: [corner_slacks]"
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
estimate_parasitics -placement
puts $out "after repair, func: [corner_slacks]"
report_macro_gates $out [macro_gate_pairs]
report_gate_enables $out [macro_gate_pairs]
close $out

report_design_area >> $report
report_cell_usage >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $report

# The tree's estimated wires, one file for each corner, for the clock
# report's reading after the tree
estimate_parasitics -placement -spef_file $build/7_cts.spef

save_stage 7_cts
