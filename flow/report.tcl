source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

open_corner_stage final

# The parasitics come before the constraints, so that the port budgets count
# from the register nearest the mean of the routed arrivals, as at sign-off,
# and again after them for the loads that they set.
proc read_final_mode {mode} {
  global build corner_libraries
  foreach corner [dict keys $corner_libraries] {
    read_spef -corner $corner $build/final.spef
  }
  read_mode $mode
  foreach corner [dict keys $corner_libraries] {
    read_spef -corner $corner $build/final.spef
  }
}

set report $build/9_final.rpt
set out [open $report w]
foreach mode {func shift} {
  read_final_mode $mode
  puts $out "routed, $mode: [corner_slacks]"
}
close $out

# WORST ENDPOINTS
# Setup at the slow corner and hold at the fast one in functional mode, for
# comparison with sign-off endpoint by endpoint.
read_final_mode func
set endpoints [open $build/9_final_endpoints.tsv w]
puts $endpoints "check\tcorner\tendpoint\tslack_ps"
foreach {check delay corner} {setup max slow hold min fast} {
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 200 -endpoint_path_count 1] {
    puts $endpoints [format "%s\t%s\t%s\t%.3f" $check $corner [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]]
  }
}
close $endpoints

report_design_area >> $report
report_cell_usage >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $report
