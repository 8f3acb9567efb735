# MACRO GATE DRIVERS
# Each macro gate takes its clock from a buffer of its own, which stands on
# the line from a gate tap to the gate. A gate tap is a sibling of a
# register tap, beside it and fed from the same net, and drives only gate
# drivers, so its arrival is that of a tap output whatever the register
# tap's load. The gate tap's size and the driver's size and place then set
# the gate's clock arrival.

proc gate_driver_name {index} {
  return clock_gate_drive_$index
}

proc gate_taps {} {
  return [lmap inst [insts_named clock_gate_tap_*] {
    expr {[string match *_delay_* [$inst getName]] ? [continue] : $inst}}]
}

# Takes each gate's clock input off the tree net or delay buffer that the
# gate tree stage's trim gave it.
proc release_macro_gates {pairs} {
  set block [ord::get_db_block]
  set index 0
  foreach pair $pairs {
    set inst [lindex $pair 0]
    set input [$inst findITerm CLK]
    set delay [$block findInst [gate_delay_name $index]]
    if {$delay ne "NULL"} {
      set delay_net [$input getNet]
      $delay setDoNotTouch 0
      $delay_net setDoNotTouch 0
      edit_kept [list $inst] {
        $input disconnect
      }
      [$delay findITerm A] disconnect
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delay_net
    } elseif {[$input getNet] ne "NULL"} {
      edit_kept [list $inst [$input getNet]] {
        $input disconnect
      }
    }
    incr index
  }
}

proc clock_pin_place {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc home_tap {gate_tap} {
  set suffix [string range [$gate_tap getName] [string length clock_gate_tap_] end]
  return [[ord::get_db_block] findInst clock_tap_$suffix]
}

# GATE TAPS
# Each gate is served by the gate tap beside its nearest register tap.
proc add_gate_taps {pairs} {
  global clock_tap_buffer
  set block [ord::get_db_block]
  set homes {}
  foreach pair $pairs {
    lassign [clock_pin_place [[lindex $pair 0] findITerm CLK]] x y
    set home [lindex [taps] [nearest $x $y [lmap tap [taps] {centre_of $tap}]]]
    set name clock_gate_tap_[string range [$home getName] [string length clock_tap_] end]
    if {[$block findInst $name] eq "NULL"} {
      set feed [[$home findITerm A] getNet]
      edit_kept [list $feed] {
        add_buffer $name $clock_tap_buffer [centre_of $home] $feed
      }
    }
    lappend homes [$block findInst $name]
  }
  return $homes
}

# The tap balance may put a delay buffer in front of a register tap after
# its gate tap was hung. The gate tap then moves behind that buffer too, so
# that it keeps its register tap's input arrival.
proc follow_tap_balance {} {
  set block [ord::get_db_block]
  foreach inst [gate_taps] {
    set feed [[[home_tap $inst] findITerm A] getNet]
    set delays [insts_named [$inst getName]_delay_*]
    set input [[expr {$delays ne {} ? [lindex $delays 0] : $inst}] findITerm A]
    set net [$input getNet]
    if {$net ne $feed} {
      edit_kept [list [$input getInst] $net $feed] {
        $input disconnect
        $input connect $feed
      }
      puts "gate taps: [$inst getName] follows [[home_tap $inst] getName] behind [[[driver_of $feed] getInst] getName]"
    }
  }
}

# Puts a chain of delay buffers in front of a gate tap, or takes it out, as
# the tap balance does for an early register tap.
proc set_gate_tap_delays {inst count} {
  global clock_delay_buffer
  set input [$inst findITerm A]
  set delays [insts_named [$inst getName]_delay_*]
  if {[llength $delays] == $count} {
    return
  }
  set feed [[[expr {$delays ne {} ? [lindex $delays 0] : $inst}] findITerm A] getNet]
  edit_kept [list $inst [$input getNet]] {
    $input disconnect
  }
  foreach delay $delays {
    $delay setDoNotTouch 0
    [[$delay findITerm Y] getNet] setDoNotTouch 0
  }
  foreach delay $delays {
    set net [[$delay findITerm Y] getNet]
    edit_kept [list $feed] {
      [$delay findITerm A] disconnect
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
  }
  set net $feed
  for {set index 0} {$index < $count} {incr index} {
    edit_kept [list $net] {
      set net [add_buffer [$inst getName]_delay_$index $clock_delay_buffer [centre_of $inst] $net]
    }
  }
  edit_kept [list $inst $net] {
    $input connect $net
  }
}

# A gate tap takes the size, and the number of delay buffers in front, that
# brings its gates' pins closest to the register means with their drivers
# as they stand, among the sizes that keep its net within the slew limit. A
# gate tap whose pins all lie within the bound stays as it is.
proc size_gate_taps {pairs estimate bound} {
  global gate_tap_sizes gate_tap_delays clock_slew_max clock_slew_max_global clock_slew_max_routed
  set limit [expr {$estimate eq "-placement" ? $clock_slew_max
    : $estimate eq "-global_routing" ? $clock_slew_max_global : $clock_slew_max_routed}]
  set db [ord::get_db]
  set block [ord::get_db_block]
  lassign [register_means] late_mean early_mean
  foreach inst [gate_taps] {
    set pins {}
    set index 0
    foreach pair $pairs {
      if {[driver_tap [$block findInst [gate_driver_name $index]]] eq $inst} {
        lappend pins [lindex $pair 1]
      }
      incr index
    }
    set start [tcl::mathfunc::max {*}[lmap iterm $pins {pin_error $iterm $late_mean $early_mean}]]
    if {$start <= $bound} {
      continue
    }
    set best [list [[$inst getMaster] getName] [llength [insts_named [$inst getName]_delay_*]]]
    set least $start
    for {set count 0} {$count <= $gate_tap_delays} {incr count} {
      set_gate_tap_delays $inst $count
      refresh $estimate
      foreach size $gate_tap_sizes {
        edit_kept [list $inst] {
          $inst swapMaster [$db findMaster $size]
        }
        if {[net_slew [[$inst findITerm Y] getNet]] > $limit} {
          continue
        }
        set error [tcl::mathfunc::max {*}[lmap iterm $pins {pin_error $iterm $late_mean $early_mean}]]
        if {$error < $least} {
          set least $error
          set best [list $size $count]
        }
      }
    }
    lassign $best size count
    set_gate_tap_delays $inst $count
    edit_kept [list $inst] {
      $inst swapMaster [$db findMaster $size]
    }
    refresh $estimate
    puts [format "gate taps: %s %s behind %d delay buffers, output %.1f ps, %d gates, the farthest pin %.1f ps from the means, was %.1f ps" \
      [$inst getName] $size $count [arrival [$inst findITerm Y]] [llength $pins] $least $start]
  }
}

# The point at a fraction of the way from a gate tap to a gate's clock input
proc driver_place {tap inst fraction} {
  lassign [centre_of $tap] tap_x tap_y
  lassign [clock_pin_place [$inst findITerm CLK]] gate_x gate_y
  return [list [expr {$tap_x + $fraction * ($gate_x - $tap_x)}] [expr {$tap_y + $fraction * ($gate_y - $tap_y)}]]
}

# Hangs a gate on a driver of the given size at the given place, fed from a
# gate tap. The driver and its net are made on first use.
proc set_gate_driver {inst index tap size place} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set name [gate_driver_name $index]
  set driver [$block findInst $name]
  set tap_net [[$tap findITerm Y] getNet]
  if {$driver eq "NULL"} {
    set net [add_buffer $name $size $place $tap_net]
    edit_kept [list $inst] {
      [$inst findITerm CLK] connect $net
    }
    return [$block findInst $name]
  }
  edit_kept [list $driver] {
    if {[[$driver getMaster] getName] ne $size} {
      $driver swapMaster [$db findMaster $size]
    }
    lassign $place x y
    $driver setLocation [dbu $x] [dbu $y]
  }
  return $driver
}

proc driver_tap {driver} {
  return [[driver_of [[$driver findITerm A] getNet]] getInst]
}

# Mean clock arrival of the registers under the register taps, at SS and
# at FF as the clock report reads it
proc register_means {} {
  set registers {}
  foreach tap [taps] {
    lappend registers {*}[registers_below [[$tap findITerm Y] getNet]]
  }
  return [list [mean [lmap iterm $registers {arrival $iterm}]] [mean [lmap iterm $registers {fast_arrival $iterm}]]]
}

# Error of a macro pin against the register means, the larger of SS and FF
proc pin_error {iterm late_mean early_mean} {
  return [expr {max(abs([arrival $iterm] - $late_mean), abs([fast_arrival $iterm] - $early_mean))}]
}

# A choice keeps the gate tap's net, the driver's net and the macro pin
# within the slew limit.
proc driver_slews_ok {driver iterm limit} {
  return [expr {[net_slew [[$driver findITerm A] getNet]] <= $limit && [net_slew [[$driver findITerm Y] getNet]] <= $limit
    && [slew $iterm] <= $limit}]
}

# DRIVER TRIM
# Each gate is measured in place with its driver at every size, at a few
# places along the line from its gate tap, and then at places closer to
# the best one found, and keeps the choice that brings its macro pin
# closest to the register means at SS and FF within the slew limit. The
# legalizer then moves the drivers a little, so the pins are measured again
# and those still off the aim are searched once more.
proc place_gate_drivers {pairs} {
  global gate_driver_sizes gate_driver_fractions gate_driver_passes gate_driver_refine \
    clock_macro_aim clock_slew_max
  set limit $clock_slew_max
  set block [ord::get_db_block]
  for {set pass 0} {$pass < $gate_driver_passes} {incr pass} {
    estimate_parasitics -placement
    lassign [register_means] late_mean early_mean
    set bound [expr {$pass > 0 ? $clock_macro_aim : -1}]
    set searched 0
    set worst 0
    set index -1
    foreach pair $pairs {
      incr index
      lassign $pair inst iterm
      set driver [$block findInst [gate_driver_name $index]]
      set tap [driver_tap $driver]
      set start [pin_error $iterm $late_mean $early_mean]
      if {$start <= $bound} {
        set worst [expr {max($worst, $start)}]
        continue
      }
      incr searched

      set best [list [[$driver getMaster] getName] [centre_of $driver]]
      set least [expr {[driver_slews_ok $driver $iterm $limit] ? $start : Inf}]
      set found {}
      set found_error Inf
      foreach size $gate_driver_sizes {
        foreach fraction $gate_driver_fractions {
          set_gate_driver $inst $index $tap $size [driver_place $tap $inst $fraction]
          estimate_parasitics -placement
          set error [pin_error $iterm $late_mean $early_mean]
          if {$error < $found_error && [driver_slews_ok $driver $iterm $limit]} {
            set found_error $error
            set found [list $size $fraction]
          }
        }
      }

      # Closer places around the best, halving the step each time
      if {$found ne {}} {
        lassign $found size fraction
        set step [expr {0.5 / [llength $gate_driver_fractions]}]
        for {set round 0} {$round < $gate_driver_refine} {incr round} {
          foreach trial [list [expr {$fraction - $step}] [expr {$fraction + $step}]] {
            if {$trial < 0.02 || $trial > 0.98} {
              continue
            }
            set_gate_driver $inst $index $tap $size [driver_place $tap $inst $trial]
            estimate_parasitics -placement
            set error [pin_error $iterm $late_mean $early_mean]
            if {$error < $found_error && [driver_slews_ok $driver $iterm $limit]} {
              set found_error $error
              set fraction $trial
            }
          }
          set step [expr {$step / 2}]
        }
        if {$found_error < $least} {
          set least $found_error
          set best [list $size [driver_place $tap $inst $fraction]]
        }
      }
      if {$least == Inf} {
        error "no driver place for [$inst getName] keeps the clock slews within $limit ps"
      }
      set_gate_driver $inst $index $tap {*}$best
      estimate_parasitics -placement
      set worst [expr {max($worst, $least)}]
      puts [format "gate drivers: %s %s, %.1f ps from the means (SS %+.1f ps, FF %+.1f ps), was %.1f ps" \
        [$inst getName] [lindex $best 0] $least [expr {[arrival $iterm] - $late_mean}] \
        [expr {[fast_arrival $iterm] - $early_mean}] $start]
    }
    puts [format "gate drivers: pass %d, register mean %.1f ps, %.1f ps at FF, %d searched, worst %.1f ps" \
      $pass $late_mean $early_mean $searched $worst]
    if {$pass > 0 && $searched == 0} {
      break
    }
    detailed_placement
  }
  estimate_parasitics -placement
}

# The gate taps, drivers and their nets are kept from the repairs, and
# their nets are routed at double width as the tap nets are.
proc keep_gate_drivers {pairs} {
  set block [ord::get_db_block]
  set cells [concat [gate_taps] [insts_named clock_gate_tap_*_delay_*]]
  for {set index 0} {$index < [llength $pairs]} {incr index} {
    lappend cells [$block findInst [gate_driver_name $index]]
  }
  foreach inst $cells {
    set net [[$inst findITerm Y] getNet]
    assign_ndr -ndr clock_trunk -net [$net getName]
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
  }
  foreach pair $pairs {
    [lindex $pair 0] setDoNotTouch 1
  }
}

proc report_gate_drivers {channel pairs} {
  set block [ord::get_db_block]
  lassign [register_means] late_mean early_mean
  puts $channel [format "registers: mean %.1f ps at SS, %.1f ps at FF" $late_mean $early_mean]
  foreach tap [gate_taps] {
    set output [$tap findITerm Y]
    puts $channel [format "%s %s at %.1f %.1f: input %.1f ps, output %.1f ps (FF %.1f ps), slew %.1f ps" [$tap getName] \
      [[$tap getMaster] getName] {*}[centre_of $tap] [arrival [$tap findITerm A]] [arrival $output] \
      [fast_arrival $output] [net_slew [$output getNet]]]
  }
  set index 0
  foreach pair $pairs {
    lassign $pair inst iterm
    set driver [$block findInst [gate_driver_name $index]]
    set tap [driver_tap $driver]
    lassign [centre_of $tap] tap_x tap_y
    lassign [centre_of $driver] x y
    lassign [clock_pin_place [$inst findITerm CLK]] gate_x gate_y
    set input [$inst findITerm CLK]
    puts $channel [format "%s: %s %s at %.1f %.1f, %.1f um from %s and %.1f um from the gate, clock input %.1f ps (FF %.1f ps), macro pin %+.1f ps (FF %+.1f ps), slews %.1f %.1f ps" \
      [[$iterm getInst] getName] [$driver getName] [[$driver getMaster] getName] $x $y \
      [expr {abs($x - $tap_x) + abs($y - $tap_y)}] [$tap getName] [expr {abs($x - $gate_x) + abs($y - $gate_y)}] \
      [arrival $input] [fast_arrival $input] [expr {[arrival $iterm] - $late_mean}] \
      [expr {[fast_arrival $iterm] - $early_mean}] [net_slew [[$driver findITerm Y] getNet]] [slew $iterm]]
    incr index
  }
}

# SIZE TRIM
# On global or detailed routes a driver keeps its place, since a moved cell
# has no route to be measured on until the session ends, and a pin off the
# bound tries the driver's sizes in place.
proc size_gate_drivers {pairs bound} {
  global gate_driver_sizes clock_slew_max_routed
  set db [ord::get_db]
  set block [ord::get_db_block]
  lassign [register_means] late_mean early_mean
  set index -1
  foreach pair $pairs {
    incr index
    lassign $pair inst iterm
    set start [pin_error $iterm $late_mean $early_mean]
    if {$start <= $bound} {
      continue
    }
    set driver [$block findInst [gate_driver_name $index]]
    set best [[$driver getMaster] getName]
    set least $start
    foreach size $gate_driver_sizes {
      edit_kept [list $driver] {
        $driver swapMaster [$db findMaster $size]
      }
      set error [pin_error $iterm $late_mean $early_mean]
      if {$error < $least && [driver_slews_ok $driver $iterm $clock_slew_max_routed]} {
        set least $error
        set best $size
      }
    }
    edit_kept [list $driver] {
      $driver swapMaster [$db findMaster $best]
    }
    puts [format "gate drivers: %s %s, %.1f ps from the means (SS %+.1f ps, FF %+.1f ps), was %.1f ps" \
      [$inst getName] $best $least [expr {[arrival $iterm] - $late_mean}] [expr {[fast_arrival $iterm] - $early_mean}] $start]
  }
}

# PLACE TRIM ON GLOBAL ROUTES
# A pin still off the aim after the size trims tries its driver at a few
# places along the line from its gate tap, each legalized and routed again
# before it is measured at every driver size, and keeps the best.
proc move_gate_drivers {pairs} {
  global gate_driver_sizes gate_driver_moves clock_macro_aim clock_slew_max_routed
  set db [ord::get_db]
  set block [ord::get_db_block]
  lassign [register_means] late_mean early_mean
  set index -1
  foreach pair $pairs {
    incr index
    lassign $pair inst iterm
    set start [pin_error $iterm $late_mean $early_mean]
    if {$start <= $clock_macro_aim} {
      continue
    }
    set driver [$block findInst [gate_driver_name $index]]
    set tap [driver_tap $driver]
    set best [list [[$driver getMaster] getName] [$driver getLocation]]
    set least $start
    foreach fraction $gate_driver_moves {
      lassign [driver_place $tap $inst $fraction] x y
      edit_kept [list $driver] {
        $driver setLocation [dbu $x] [dbu $y]
      }
      detailed_placement
      global_route -end_incremental
      global_route -start_incremental
      estimate_parasitics -global_routing
      foreach size $gate_driver_sizes {
        edit_kept [list $driver] {
          $driver swapMaster [$db findMaster $size]
        }
        set error [pin_error $iterm $late_mean $early_mean]
        if {$error < $least && [driver_slews_ok $driver $iterm $clock_slew_max_routed]} {
          set least $error
          set best [list $size [$driver getLocation]]
        }
      }
    }
    lassign $best size location
    edit_kept [list $driver] {
      $driver swapMaster [$db findMaster $size]
      $driver setLocation {*}$location
    }
    detailed_placement
    global_route -end_incremental
    global_route -start_incremental
    estimate_parasitics -global_routing
    puts [format "gate drivers: %s %s at %.1f %.1f, %.1f ps from the means (SS %+.1f ps, FF %+.1f ps), was %.1f ps" \
      [$inst getName] $size {*}[centre_of $driver] [pin_error $iterm $late_mean $early_mean] \
      [expr {[arrival $iterm] - $late_mean}] [expr {[fast_arrival $iterm] - $early_mean}] $start]
  }
}
