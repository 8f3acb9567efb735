source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/clock.tcl
source $flow_dir/clock_lp.tcl
source $flow_dir/repair_lp.tcl

# Shift mode at its own 10 ns clocks with the scan enable at 1: hold at the
# fast corner on the scan paths.
set routed 0
open_repair_stage 7_2_hold_func shift
set out [open $build/7_3_hold_shift.rpt w]
puts $out "after the functional repair, shift: [corner_slacks]"

unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
set_dont_use $hold_cells
check_placement

estimate_parasitics -placement
puts $out "after repair, shift: [corner_slacks]"
close $out
save_stage 7_3_hold_shift
