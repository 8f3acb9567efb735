source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/clock.tcl
source $flow_dir/clock_lp.tcl
source $flow_dir/repair_lp.tcl

# Slews and capacitance with the scan enable left switching, so that the
# scan-enable tree is read too. No timing is repaired in this reading.
set routed 0
open_repair_stage 7_3_hold_shift func 1
set out [open $build/7_4_limits.rpt w]
puts $out "read with the scan enable free: [limit_counts]"
repair_limits
detailed_placement
check_placement
estimate_parasitics -placement
puts $out "after repair: [limit_counts]"
close $out
save_stage 7_4_limits
