# SPARES, CONNECTIONS AND ROUTING OF A METAL REVISION
# Only spare cells, the listed cut-in pins and the revision ties change their
# connections, and no cell is added, moved or resized. Spare cells are
# dont_touch, as are their tie nets and the scan-enable tree, so each edit
# lifts the flag for its own step and sets it back.

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc middle {places} {
  set places [lsearch -all -inline -not -exact $places {}]
  if {$places eq {}} {
    return {}
  }
  set x 0
  set y 0
  foreach place $places {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_place {net} {
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    return [centre_of [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

proc attach {iterm net} {
  set inst [$iterm getInst]
  set kept_inst [$inst isDoNotTouch]
  set kept_net [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept_net
  $inst setDoNotTouch $kept_inst
}

proc detach {iterm} {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set kept_inst [$inst isDoNotTouch]
  set kept_net [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $kept_net
  $inst setDoNotTouch $kept_inst
  return $net
}

# A pin moved from its net to another, with a line in the record
proc move_pin {iterm net} {
  global record
  set old [detach $iterm]
  attach $iterm $net
  set old_name [expr {$old eq "NULL" ? "none" : [plain [$old getName]]}]
  puts $record "connection [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]: $old_name -> [plain [$net getName]]"
}

# The nets that carry the same signal through buffers and delay cells only
proc buffered_copies {net} {
  set copies [list $net]
  set pending [list $net]
  while {$pending ne {}} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [lsearch -exact $copies $output] < 0} {
          lappend copies $output
          lappend pending $output
        }
      }
    }
  }
  return $copies
}

proc nearest_copy {net place} {
  set best $net
  set best_distance inf
  foreach copy [buffered_copies $net] {
    set here [net_place $copy]
    if {$here ne {} && [distance $here $place] < $best_distance} {
      set best $copy
      set best_distance [distance $here $place]
    }
  }
  return $best
}

# The clock port behind a clock pin, through buffers and inverters only, or
# nothing where a clock gate stands on the way.
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# SPARE POOL
# Every spare cell of the base, by master, with its group's tie-low net. A
# spare is free while each of its inputs is still on that net.
proc read_spares {} {
  global spare_prefix spares
  set spares [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^${spare_prefix}_" [$inst getName]]} {
      continue
    }
    dict lappend spares [[$inst getMaster] getName] $inst
  }
  if {[dict size $spares] == 0} {
    error "no spare cells named ${spare_prefix}_* in the database"
  }
}

proc is_free {inst} {
  global taken
  if {[info exists taken([$inst getName])]} {
    return 0
  }
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [[$iterm getMTerm] getName]
      if {$pin in {CLK SE SI}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![regexp {_low$} [$net getName]]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && [$master findMTerm SI] eq "NULL" && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# The nearest free spare of a master to a place, on a clock port for a flop,
# within a reach in um where one is given.
proc take_spare {master place {clock ""} {reach inf}} {
  global spares taken
  if {![dict exists $spares $master]} {
    error "no spare cell of master $master"
  }
  set best {}
  set best_distance inf
  foreach inst [dict get $spares $master] {
    if {![is_free $inst]} {
      continue
    }
    if {$clock ne "" && [clock_port_of [$inst findITerm CLK]] ne $clock} {
      continue
    }
    set d [distance [centre_of $inst] $place]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq {} || [um $best_distance] > $reach} {
    return {}
  }
  set taken([$best getName]) 1
  return $best
}

# SNAPSHOT
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc pin_snapshot {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return $pins
}

# Every cell of the base stays as it was: master, place and orientation.
proc check_cells {before} {
  set now [cell_snapshot]
  if {[dict size $now] != [dict size $before]} {
    error "the cell count changed from [dict size $before] to [dict size $now]"
  }
  dict for {name cell} $before {
    if {![dict exists $now $name] || [dict get $now $name] ne $cell} {
      error "cell $name changed: $cell"
    }
  }
}

# ROUTING
# The nets whose pins changed lose their wires, and only they are routed
# again, on the signal layers alone.
proc route_changed {pins_before stage} {
  global build signal_layers clock_trunk_layers record
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set now [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $now} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend touched [plain $name]
    }
  }
  puts $record "nets routed again: [llength $touched] ([join [lsort $touched] {, }])"
  global_route -end_incremental
  set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/${stage}_drc.rpt -verbose 1
  set markers [open $build/${stage}_drc.rpt]
  puts $record "router violations: [regexp -all -line {^violation type} [read $markers]]"
  close $markers
  puts $record "antenna violations: [check_antennas -report_file $build/${stage}_antenna.rpt]"
  return $touched
}
