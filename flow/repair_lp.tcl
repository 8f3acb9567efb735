# REPAIR SESSIONS OF THE DERIVATIVE
# Each repair stage reads the constraints of one mode once, in a session of
# its own. After the tree the wires are estimated from the placement; after
# routing every stage reads the extraction of the one before and routes the
# nets that it changed.

proc open_repair_stage {from mode {scan_enable_free 0}} {
  global build corner_libraries routed
  open_corner_stage $from
  if {$routed} {
    foreach corner [dict keys $corner_libraries] {
      read_spef -corner $corner $build/$from.spef
    }
  }
  read_mode $mode $scan_enable_free
  if {$routed} {
    foreach corner [dict keys $corner_libraries] {
      read_spef -corner $corner $build/$from.spef
    }
  } else {
    estimate_parasitics -placement
  }
}

proc estimate {} {
  global routed
  if {!$routed} {
    estimate_parasitics -placement
  }
}

# Every cell's master and place, and every net's pins
proc snapshot {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return [list $cells $pins]
}

# The cells that are new, resized or moved since the snapshot
proc changed_cells {before} {
  set cells [lindex $before 0]
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Only new and resized cells may move; the others are locked around the
# placer and placed again after it.
proc legalize_changed {before} {
  set names [dict create]
  foreach inst [changed_cells $before] {
    dict set names [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Every net whose pins changed or moved loses its wires and is routed again.
proc route_changed {before stage channel} {
  global build signal_layers clock_trunk_layers
  set block [ord::get_db_block]
  set pins [lindex $before 1]
  set names [dict create]
  foreach inst [changed_cells $before] {
    dict set names [$inst getName] 1
  }
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set moved 0
    foreach iterm [$net getITerms] {
      if {[dict exists $names [[$iterm getInst] getName]]} {
        set moved 1
        break
      }
    }
    set now [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    if {$moved || ![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne $now} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  puts $channel "[dict size $names] cells new, resized or moved; $touched nets routed again"
  global_route -end_incremental
  set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/${stage}_drc.rpt -verbose 1
  set markers [open $build/${stage}_drc.rpt]
  puts $channel "router violations: [regexp -all -line {^violation type} [read $markers]]"
  close $markers
  puts $channel "antenna violations: [check_antennas -report_file $build/${stage}_antenna.rpt]"
}

# A routed stage that changed nothing keeps the database of the one before.
proc keep_stage {from to channel reason} {
  global build
  puts $channel "$reason: the routed database is kept as it is"
  close $channel
  foreach kind {odb def} {
    file copy -force $build/$from.$kind $build/$to.$kind
    file mtime $build/$to.$kind [clock seconds]
  }
  exit
}

# Hold at the fast corner: the repair, then a delay cell in front of each
# endpoint that it leaves under the target.
proc repair_hold {target margin prefix channel} {
  global hold_cells
  if {[sta::worst_slack -min -corner fast] >= $target} {
    puts $channel [format "hold %.1f ps at FF, at or above the target of %.1f ps" [sta::worst_slack -min -corner fast] $target]
    return
  }
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $margin
  estimate
  set index 0
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $target \
      -group_path_count 200 -endpoint_path_count 1] {
    insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [$path pin] \
      -buffer_name ${prefix}_hold_$index -net_name ${prefix}_hold_net_$index
    incr index
  }
  set_dont_use $hold_cells
  estimate
  puts $channel [format "hold %.1f ps at FF after the repair, %d delay cells added by hand" \
    [sta::worst_slack -min -corner fast] $index]
}

# The scan-enable tree keeps its buffers from placement, unless a net of it
# breaks a limit.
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

proc limit_counts {} {
  return [format "%d slew and %d capacitance violations" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}
