source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/clock.tcl
source $flow_dir/clock_lp.tcl
source $flow_dir/repair_lp.tcl

# Routed, functional mode with the scan enable at 0: hold at the fast
# corner on the extraction of the trimmed port chains.
set routed 1
set from [env_or PADS_FROM 8_3_pads]
set to [env_or PADS_TO 8_3_pads_hold]
open_repair_stage $from func
set out [open $build/$to.rpt w]
puts $out "routed, func: [corner_slacks]"
if {[sta::worst_slack -min -corner fast] >= $lp_hold_target} {
  keep_stage $from $to $out "hold at or above the target"
}
set before [snapshot]
global_route -start_incremental
repair_hold $lp_hold_target $lp_hold_margin $to $out
legalize_changed $before
route_changed $before $to $out
close $out
save_stage $to
