source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/clock.tcl
source $flow_dir/clock_lp.tcl
source $flow_dir/repair_lp.tcl

# Functional mode with the scan enable at 0: setup, then slews, then hold at
# the fast corner, on the tree's estimated wires.
set routed 0
open_repair_stage 7_1_tree func
set out [open $build/7_2_hold_func.rpt w]
puts $out "after the tree, func: [corner_slacks]"

repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement

# The delay cells serve hold at the macro inputs, which need 50 ps. The last
# one before a log macro drives the wire across the channel, so slews are
# repaired and hold once more after them.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
set_dont_use $hold_cells
check_placement

estimate_parasitics -placement
puts $out "after repair, func: [corner_slacks]"
puts $out [limit_counts]
close $out
save_stage 7_2_hold_func
