source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/clock.tcl
source $flow_dir/clock_lp.tcl
source $flow_dir/repair_lp.tcl

# Routed, read with the scan enable free for slews and capacitance alone,
# so that the scan-enable tree is read too. No timing is repaired here.
set routed 1
set from 8_3_hold_shift
set to 8_3_limits
open_repair_stage $from func 1
set out [open $build/$to.rpt w]
puts $out "routed, read with the scan enable free: [limit_counts]"
if {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
  keep_stage $from $to $out "no limit broken"
}
set before [snapshot]
global_route -start_incremental
repair_limits
legalize_changed $before
route_changed $before $to $out
close $out
save_stage $to
