source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source [env_or ECO_SETTINGS eco/eco1/settings.tcl]
set eco_level_settings [env_or ECO_LEVEL_SETTINGS ""]
if {$eco_level_settings ne ""} {
  source $eco_level_settings
}

# Each step is a session of its own that reads the constraints once, so that
# a case analysis of one reading never carries into another. The hold step
# leaves the scan enable free, so that it repairs slews on the scan-enable
# tree and hold on the shift paths too; the setup step reads the functional
# mode as sign-off does.
set from [env_or ECO_FROM eco_patch]
set to [env_or ECO_TO eco_hold]
set step [env_or ECO_STEP hold]
open_corner_stage $from
set block [ord::get_db_block]
set out [open $build/$to.rpt w]

foreach corner [dict keys $corner_libraries] {
  read_spef -corner $corner $build/$from.spef
}
read_mode func [expr {$step eq "hold"}]
foreach corner [dict keys $corner_libraries] {
  read_spef -corner $corner $build/$from.spef
}
set setup [sta::worst_slack -max -corner slow]
set hold [sta::worst_slack -min -corner fast]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
puts $out [format "%s step, read with the scan enable %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
  $step [expr {$step eq "hold" ? "free" : "held at 0"}] $setup $hold $slews $caps]

proc keep_routed {channel reason} {
  global build from to
  puts $channel "$reason: the routed database is kept as it is"
  close $channel
  foreach kind {odb def} {
    file copy -force $build/$from.$kind $build/$to.$kind
    file mtime $build/$to.$kind [clock seconds]
  }
  exit
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

global_route -start_incremental

# HOLD STEP: SLEWS, CAPACITANCE AND HOLD
# The scan-enable tree keeps its buffers from placement, unless one of its
# nets breaks a limit.
proc repair_limits {} {
  set scan_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] && [string match scan_en* [$net getName]]} {
      $net setDoNotTouch 0
      lappend scan_nets $net
    }
  }
  repair_design
  foreach net $scan_nets {
    $net setDoNotTouch 1
  }
}

if {$step eq "hold"} {
  if {$slews > 0 || $caps > 0} {
    repair_limits
  }
  if {$eco_hold_target ne {} && [sta::worst_slack -min -corner fast] < $eco_hold_target} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin
    set index 0
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $eco_hold_target \
        -group_path_count 200 -endpoint_path_count 1] {
      insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [$path pin] \
        -buffer_name ${to}_hold_$index -net_name ${to}_hold_net_$index
      incr index
    }
    set_dont_use $hold_cells
    puts $out "hold buffers added by hand after the repair: $index"

    # A hold buffer in front of a macro pin can break the slew limit there.
    set hold_slews [sta::max_slew_violation_count]
    if {$hold_slews > 0 || [sta::max_capacitance_violation_count] > 0} {
      repair_limits
      puts $out "slew violations after the hold repair: $hold_slews, after a second limit repair: [sta::max_slew_violation_count]"
    }
  }
}

# SETUP STEP
if {$step eq "setup" && $setup < $eco_setup_target} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
if {$step eq "setup" && ([sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0)} {
  repair_limits
  puts $out "slew violations after a limit repair: [sta::max_slew_violation_count]"
}

# LEGALIZE
# Only new and resized cells may move; the others are locked around the
# placer and placed again after it.
set changed {}
set changed_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changed $inst
    dict set changed_names $name 1
  }
}
if {$changed eq {} && [dict size $before] == [llength [$block getInsts]]} {
  keep_routed $out "the $step step changed no cell"
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ROUTE
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  set moved 0
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_names [[$iterm getInst] getName]]} {
      set moved 1
    }
  }
  if {$moved || ![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts $out "[llength $changed] cells new, resized or moved; $touched nets routed again"
global_route -end_incremental
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/${to}_drc.rpt -verbose 1
set markers [open $build/${to}_drc.rpt]
puts $out "router violations: [regexp -all -line {^violation type} [read $markers]]"
close $markers
close $out
save_stage $to
