source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
source $flow_dir/corners.tcl

# Setup endpoints under a slack bound at SS in functional mode, on a stage's
# database with the wires estimated from the placement. Before the tree the
# clocks are ideal, as the placement stage times them.
set stage $::env(CLASS_STAGE)
set slack_max [env_or CLASS_SLACK_MAX 0]
open_corner_stage $stage
if {[env_or CLASS_TREE 0]} {
  read_mode func
} else {
  set ::SIGNOFF_MODE func
  read_constraints
  set_wire_rc -clock -layer $clock_wire_layer
}
estimate_parasitics -placement

set out [open $::env(CLASS_TSV) w]
puts $out "startpoint\tendpoint\tslack_ps"
foreach path [find_timing_paths -path_delay max -corner slow -slack_max [expr {$slack_max * 1e-12}] \
    -group_path_count 100000 -endpoint_path_count 1] {
  puts $out [format "%s\t%s\t%.3f" [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]] \
    [expr {[$path slack] * 1e12}]]
}
close $out
puts "slow setup [sta::worst_slack -max -corner slow] s"
