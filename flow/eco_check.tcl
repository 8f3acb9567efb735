source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

# One reading of the constraints in a session, with the scan enable free or
# held at 0, on a routed stage and its extraction.
set stage [env_or ECO_CHECK_STAGE final]
set scan_enable_free [env_or ECO_CHECK_SCAN_FREE 1]
open_corner_stage $stage
foreach corner [dict keys $corner_libraries] {
  read_spef -corner $corner $build/$stage.spef
}
read_mode func $scan_enable_free
foreach corner [dict keys $corner_libraries] {
  read_spef -corner $corner $build/$stage.spef
}

set out [open [env_or ECO_CHECK_REPORT $build/${stage}_check.rpt] w]
puts $out [format "%s, scan enable %s: setup %.1f ps at SS, hold %.1f ps at FF, %d slew and %d capacitance violations" \
  $stage [expr {$scan_enable_free ? "free" : "held at 0"}] [sta::worst_slack -max -corner slow] \
  [sta::worst_slack -min -corner fast] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $out
report_check_types -max_slew -max_capacitance -violators > [env_or ECO_CHECK_LIMITS $build/${stage}_limits.rpt]
