source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/clock.tcl
source $flow_dir/clock_lp.tcl
source $flow_dir/repair_lp.tcl
source $flow_dir/clock_lp_drivers.tcl

# Routed, functional mode with the scan enable at 0: setup at the slow
# corner, after the hold repairs of both modes. Two rounds run, so that the
# second judges the first one's changes on their routed wires.
set routed 1
set from [env_or LP_FROM 8_4_setup]
set to [env_or LP_TO 8_4_eco]
open_repair_stage $from func
set out [open $build/$to.rpt w]
puts $out "routed, func: [corner_slacks]"
set pairs [macro_gate_pairs]
report_macro_gates $out $pairs
if {[sta::worst_slack -max -corner slow] >= $lp_setup_target && [macro_gates_off $pairs] <= $clock_macro_window} {
  keep_stage $from $to $out "setup at or above the target, macro pins within the window"
}
set before [snapshot]
global_route -start_incremental

# GATE DRIVERS
# The routed wires move the macro pins a little. A pin outside the window
# takes the gate tap size and delay buffers, and the driver size, that
# bring it closest.
if {[macro_gates_off $pairs] > $clock_macro_window} {
  size_gate_taps $pairs "" $clock_macro_window
  keep_gate_drivers $pairs
  size_gate_drivers $pairs $clock_macro_window
  puts $out [format "macro pins within %.1f ps of the register mean after the trim" [macro_gates_off $pairs]]
}
repair_timing -setup -setup_margin $lp_setup_margin
legalize_changed $before
route_changed $before $to $out
close $out
save_stage $to
