proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc add_buffer {name master location input} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lassign $location x y
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL"
    && [[$iterm getMTerm] getSigType] eq "CLOCK"}]
}

# Register clock pins under a net, through buffers and clock gates, or
# through buffers alone.
proc registers_below {net {through_gates 1}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register_clock $iterm]} {
      lappend found $iterm
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || (!$through_gates && [$master findMTerm GCLK] ne "NULL")} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[registers_below [$output getNet] $through_gates]
      }
    }
  }
  return $found
}

# Nets of the tree under a net through buffers alone, the net included.
proc ungated_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$inst findITerm A] eq $iterm} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets {*}[ungated_nets [$output getNet]]
      }
    }
  }
  return $nets
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc slew {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
}

# The fast corner's arrival as the clock report reads it, with the late
# derate. A session with both corners gives the fast corner only with the
# early derate, and every cell and net of the clock network carries the
# constraints' derates, so the early arrival is scaled by their ratio.
proc fast_arrival {iterm} {
  global clock_fast_late_scale
  return [expr {$clock_fast_late_scale *
    [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_min_rise]}]
}

proc net_slew {net} {
  return [tcl::mathfunc::max 0 {*}[lmap iterm [$net getITerms] {slew $iterm}]]
}

# Index of the smallest size whose output net keeps within the clock slew
# limit, or of the largest size where none does. The cell is left at that size.
proc slew_floor {inst sizes} {
  global clock_slew_max
  set db [ord::get_db]
  set net [[$inst findITerm Y] getNet]
  set index 0
  foreach size $sizes {
    edit_kept [list $inst] {
      $inst swapMaster [$db findMaster $size]
    }
    if {[net_slew $net] <= $clock_slew_max} {
      break
    }
    incr index
  }
  return [expr {min($index, [llength $sizes] - 1)}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc nearest {x y centres} {
  set best 0
  set distance Inf
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    set d [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$d < $distance} {
      set distance $d
      set best $index
    }
    incr index
  }
  return $best
}

proc distance_to {x y places} {
  set shortest Inf
  foreach place $places {
    lassign $place px py
    set shortest [expr {min($shortest, abs($px - $x) + abs($py - $y))}]
  }
  return $shortest
}

# The macro buffers on a net are counted, so that no tree net takes many
# extra loads.
proc macro_buffers_on {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clock_macro_* [[$iterm getInst] getName]]} {
      incr count
    }
  }
  return $count
}

proc insts_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc taps {} {
  set found {}
  foreach inst [insts_named clock_tap_*] {
    if {![string match *_delay_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Swaps a master or moves an input of a cell that the tree builder and the
# repairs must keep, lifting the guard for the edit from those that have it.
proc edit_kept {objects script} {
  set kept {}
  foreach object $objects {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
  uplevel 1 $script
  foreach object $kept {
    $object setDoNotTouch 1
  }
}

# GATE INPUTS
# The tree builder moves a clock gate towards its registers, and the gate
# strengthening moves one to their middle, but either leaves the gate's clock
# input on the net that it first took, whose driver can then lie over 100 um
# away, too far for the clock slew limit at the gate. Such a gate takes a
# tree net within reach. Its registers are aimed at the register mean, because
# the builder's subtree behind a far gate can come out 40 ps late, and the
# nets whose drivers arrive closest to that aim are tried in place. A gate
# keeps its net where none brings its registers nearer the mean or within
# the match of it.
proc rehang_far_gates {estimate} {
  global clock_gate_input_reach clock_gate_input_match clock_gate_input_tries
  set block [ord::get_db_block]
  set candidates {}
  set all {}
  foreach tap [taps] {
    foreach net [ungated_nets [[$tap findITerm Y] getNet]] {
      set driver [driver_of $net]
      lappend candidates [list $net {*}[centre_of [$driver getInst]] [arrival $driver]]
    }
    lappend all {*}[registers_below [[$tap findITerm Y] getNet]]
  }
  set register_mean [mean [lmap iterm $all {arrival $iterm}]]
  set moved 0
  foreach inst [$block getInsts] {
    set input [$inst findITerm CLK]
    if {[[$inst getMaster] findMTerm GCLK] eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    set net [$input getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [centre_of $inst] x y
    lassign [centre_of [$driver getInst]] driver_x driver_y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set registers [registers_below [[$inst findITerm GCLK] getNet]]
    if {$distance <= $clock_gate_input_reach || $registers eq {}} {
      continue
    }
    set old_error [expr {[mean [lmap iterm $registers {arrival $iterm}]] - $register_mean}]
    set aim [expr {[arrival $input] - $old_error}]
    set near {}
    foreach candidate $candidates {
      lassign $candidate other other_x other_y other_arrival
      if {$other ne $net && abs($x - $other_x) + abs($y - $other_y) <= $clock_gate_input_reach} {
        lappend near [list [expr {abs($other_arrival - $aim)}] $other]
      }
    }
    set best {}
    set best_error Inf
    foreach entry [lrange [lsort -real -index 0 $near] 0 [expr {$clock_gate_input_tries - 1}]] {
      set other [lindex $entry 1]
      $input disconnect
      $input connect $other
      estimate_parasitics $estimate
      set error [expr {[mean [lmap iterm $registers {arrival $iterm}]] - $register_mean}]
      if {abs($error) < abs($best_error)} {
        set best $other
        set best_error $error
      }
    }
    $input disconnect
    if {$best eq "" || (abs($best_error) >= abs($old_error) && abs($best_error) > $clock_gate_input_match)} {
      $input connect $net
      estimate_parasitics $estimate
      puts [format "gate inputs: %s kept, its driver %.1f um away, its registers %+.1f ps from the mean" \
        [$inst getName] $distance $old_error]
      continue
    }
    $input connect $best
    estimate_parasitics $estimate
    incr moved
    puts [format "gate inputs: %s from %s at %.1f um to %s, its registers %+.1f ps from the mean, were %+.1f ps" \
      [$inst getName] [$net getName] $distance [$best getName] $best_error $old_error]
  }
  return $moved
}

# TAP BALANCE
# Each tap's subtree has the depth that its load needs, so a light tap is
# early. A tap never takes a size below the smallest that keeps its net
# within the clock slew limit. Taps are aimed at the latest tap's mean as it
# stands before the first round, so that no round raises the aim. In each
# round a tap off the aim takes the size whose own delay comes closest, the
# sizes being tried in place, and one that is still well ahead gets a delay
# buffer in front.
proc balance_taps {estimate} {
  global clock_delay_buffer clock_tap_sizes clock_balance_rounds clock_balance_step clock_balance_trim
  set db [ord::get_db]
  set block [ord::get_db_block]
  foreach tap [taps] {
    set registers([$tap getName]) [registers_below [[$tap findITerm Y] getNet]]
    set size [lsearch $clock_tap_sizes [[$tap getMaster] getName]]
    set floor([$tap getName]) [slew_floor $tap $clock_tap_sizes]
    if {$size > $floor([$tap getName])} {
      edit_kept [list $tap] {
        $tap swapMaster [$db findMaster [lindex $clock_tap_sizes $size]]
      }
    }
  }
  for {set round 0} {$round < $clock_balance_rounds} {incr round} {
    set means {}
    foreach tap [taps] {
      dict set means [$tap getName] [mean [lmap iterm $registers([$tap getName]) {arrival $iterm}]]
    }
    if {$round == 0} {
      set aim [tcl::mathfunc::max {*}[dict values $means]]
    }
    set changed 0
    dict for {tap_name tap_mean} $means {
      set tap [$block findInst $tap_name]
      set deficit [expr {$aim - $tap_mean}]
      if {abs($deficit) <= $clock_balance_trim} {
        continue
      }

      set output [$tap findITerm Y]
      set here [arrival $output]
      set size [lsearch $clock_tap_sizes [[$tap getMaster] getName]]
      set best $size
      set left $deficit
      for {set index $floor($tap_name)} {$index < [llength $clock_tap_sizes]} {incr index} {
        edit_kept [list $tap] {
          $tap swapMaster [$db findMaster [lindex $clock_tap_sizes $index]]
        }
        set trial [expr {$deficit - ([arrival $output] - $here)}]
        if {abs($trial) < abs($left)} {
          set left $trial
          set best $index
        }
      }
      edit_kept [list $tap] {
        $tap swapMaster [$db findMaster [lindex $clock_tap_sizes $best]]
      }
      if {$best != $size} {
        incr changed
      }

      if {$left > $clock_balance_step} {
        set input [[$tap findITerm A] getNet]
        set count [llength [insts_named ${tap_name}_delay_*]]
        edit_kept [list $input $tap] {
          [$tap findITerm A] disconnect
          set name ${tap_name}_delay_$count
          set delay_net [add_buffer $name $clock_delay_buffer [centre_of $tap] $input]
          [$tap findITerm A] connect $delay_net
        }
        assign_ndr -ndr clock_trunk -net [$delay_net getName]
        $delay_net setDoNotTouch 1
        [$block findInst $name] setDoNotTouch 1
        incr changed
      }
    }
    puts [format "tap balance: round %d, aim %.1f ps, taps %.1f to %.1f ps, %d changed" $round $aim \
      [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $changed]
    if {$changed == 0} {
      break
    }
    detailed_placement
    estimate_parasitics $estimate
  }
}

# MACRO CLOCKS
# Each macro clock pin is aimed at the register mean at both corners, the
# slow one and the fast one, both with the late derate as the clock report
# reads them. Its buffer's delay is read in place at every size that keeps the wire across
# the channel within the clock slew limit. The buffer then takes the
# ungated tree net near by, the size, and a delay buffer in front or none,
# that together bring the pin closest, and each round measures again. The
# delay buffer fills the gap between two levels of the tree.
proc trim_macro_clocks {estimate} {
  global clock_macro_sizes clock_macro_rounds clock_macro_aim clock_macro_reach clock_macro_levels \
    clock_macro_share clock_macro_window
  set db [ord::get_db]
  set registers {}
  set tree_nets {}
  foreach tap [taps] {
    set tap_net [[$tap findITerm Y] getNet]
    lappend registers {*}[registers_below $tap_net]

    # A net's height counts the buffers between it and the registers. Only
    # low nets take macro buffers, since a long branch on a high one would
    # slow all registers under it.
    foreach net [lreverse [ungated_nets $tap_net]] {
      set height Inf
      set places {}
      foreach iterm [$net getITerms] {
        lappend places [centre_of [$iterm getInst]]
        if {![$iterm isInputSignal]} {
          continue
        }
        set output [[$iterm getInst] findITerm Y]
        if {[is_register_clock $iterm]} {
          set height 0
        } elseif {[[$iterm getInst] findITerm A] eq $iterm && [info exists heights([[$output getNet] getName])]} {
          set height [expr {min($height, $heights([[$output getNet] getName]) + 1)}]
        }
      }
      set heights([$net getName]) $height
      if {$height <= $clock_macro_levels && ![$net isDoNotTouch]} {
        lappend tree_nets [list $net $places]
      }
    }
  }
  set buffers {}
  foreach inst [macro_buffers] {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend buffers [list $inst $iterm]
      }
    }
    set size [lsearch $clock_macro_sizes [[$inst getMaster] getName]]
    set floor([$inst getName]) [slew_floor $inst $clock_macro_sizes]
    if {$size > $floor([$inst getName])} {
      edit_kept [list $inst] {
        $inst swapMaster [$db findMaster [lindex $clock_macro_sizes $size]]
      }
    }
  }

  for {set round 0} {$round < $clock_macro_rounds} {incr round} {
    strengthen_macro_sources
    set late_mean [mean [lmap iterm $registers {arrival $iterm}]]
    set early_mean [mean [lmap iterm $registers {fast_arrival $iterm}]]
    lassign [delay_guess] late_step early_step
    set changed 0
    set worst 0
    foreach entry $buffers {
      lassign $entry inst iterm
      set name [$inst getName]
      set input [$inst findITerm A]
      set size [lsearch $clock_macro_sizes [[$inst getMaster] getName]]

      # The tree net feeds the buffer directly or through a delay buffer.
      set delay [[ord::get_db_block] findInst ${name}_delay]
      set delayed [expr {$delay ne "NULL"}]
      set feed [expr {$delayed ? [$delay findITerm A] : $input}]
      set source [$feed getNet]
      set error [expr {max(abs([arrival $iterm] - $late_mean), abs([fast_arrival $iterm] - $early_mean))}]
      set worst [expr {max($worst, $error)}]
      set seen($name,[$source getName],$size,$delayed) $error
      if {$error <= $clock_macro_aim || [info exists settled($name)]} {
        continue
      }

      # Delay from the driver of the tree net to the pin, at each size
      set here [driver_of $source]
      set sizes {}
      for {set index $floor($name)} {$index < [llength $clock_macro_sizes]} {incr index} {
        edit_kept [list $inst] {
          $inst swapMaster [$db findMaster [lindex $clock_macro_sizes $index]]
        }
        lappend sizes [list $index [expr {[arrival $iterm] - [arrival $here]}] \
          [expr {[fast_arrival $iterm] - [fast_arrival $here]}]]
      }
      if {$delayed} {
        set late_step [expr {[arrival $input] - [arrival $feed]}]
        set early_step [expr {[fast_arrival $input] - [fast_arrival $feed]}]
      }

      set best_net $source
      set best_size $size
      set best_delayed $delayed
      lassign [centre_of $inst] x y
      foreach candidate $tree_nets {
        lassign $candidate net places
        if {$net ne $source && ([distance_to $x $y $places] > $clock_macro_reach
            || [macro_buffers_on $net] >= $clock_macro_share)} {
          continue
        }
        set driver [driver_of $net]
        foreach option $sizes {
          lassign $option index late_delay early_delay
          foreach with_delay {0 1} {
            set shift [expr {$with_delay - $delayed}]
            set guess [expr {max(abs([arrival $driver] + $late_delay + $shift * $late_step - $late_mean),
              abs([fast_arrival $driver] + $early_delay + $shift * $early_step - $early_mean))}]
            if {$guess < $error - 0.5} {
              set error $guess
              set best_net $net
              set best_size $index
              set best_delayed $with_delay
            }
          }
        }
      }

      # The guesses leave out the input wire, so a buffer can swing between
      # two choices. One that comes back to a choice settles on the best
      # that was measured.
      if {[info exists seen($name,[$best_net getName],$best_size,$best_delayed)]} {
        set settled($name) 1
        set least Inf
        foreach key [array names seen $name,*] {
          if {$seen($key) < $least} {
            set least $seen($key)
            lassign [split $key ,] buffer_name net_name best_size best_delayed
            set best_net [[ord::get_db_block] findNet $net_name]
          }
        }
      }
      edit_kept [list $inst [[$inst findITerm Y] getNet]] {
        $inst swapMaster [$db findMaster [lindex $clock_macro_sizes $best_size]]
      }
      set_macro_source $inst $best_net $best_delayed
      if {$best_net ne $source || $best_size != $size || $best_delayed != $delayed} {
        incr changed
      }
    }
    puts [format "macro clocks: round %d, register mean %.1f ps, worst %.1f ps, %d changed" \
      $round $late_mean $worst $changed]
    if {$changed == 0} {
      break
    }
    detailed_placement
    estimate_parasitics $estimate
  }

  # MEASURED CHOICES
  # The rounds guess without the wire into the buffer and can settle off the
  # aim. Such a pin then tries every size, with and without its delay
  # buffer, on its own tree net and on the three nearest others with room,
  # each measured in place, and keeps the closest. Stronger tree buffers
  # after that move the pins on their nets, so a pin that they push out of
  # the window is measured again, up to two more times.
  set block [ord::get_db_block]
  for {set pass 0} {$pass < 3} {incr pass} {
    set late_mean [mean [lmap iterm $registers {arrival $iterm}]]
    set early_mean [mean [lmap iterm $registers {fast_arrival $iterm}]]
    set bound [expr {$pass == 0 ? $clock_macro_aim : $clock_macro_window}]
    set outside 0
    foreach entry $buffers {
      lassign $entry inst iterm
      set error [expr {max(abs([arrival $iterm] - $late_mean), abs([fast_arrival $iterm] - $early_mean))}]
      if {$error <= $bound} {
        continue
      }
      incr outside
      set name [$inst getName]
      set delay [$block findInst ${name}_delay]
      set delayed [expr {$delay ne "NULL"}]
      set source [[expr {$delayed ? [$delay findITerm A] : [$inst findITerm A]}] getNet]
      set start $error
      set best [list $source [lsearch $clock_macro_sizes [[$inst getMaster] getName]] $delayed $error]
      lassign [centre_of $inst] x y
      set near {}
      foreach candidate $tree_nets {
        lassign $candidate net places
        set distance [distance_to $x $y $places]
        if {$net ne $source && $distance <= $clock_macro_reach && [macro_buffers_on $net] < $clock_macro_share} {
          lappend near [list $distance $net]
        }
      }
      set candidates [concat [list $source] [lmap pair [lrange [lsort -real -index 0 $near] 0 2] {lindex $pair 1}]]
      foreach net $candidates {
        foreach with_delay {0 1} {
          set_macro_source $inst $net $with_delay
          estimate_parasitics $estimate
          for {set index $floor($name)} {$index < [llength $clock_macro_sizes]} {incr index} {
            edit_kept [list $inst] {
              $inst swapMaster [$db findMaster [lindex $clock_macro_sizes $index]]
            }
            set trial [expr {max(abs([arrival $iterm] - $late_mean), abs([fast_arrival $iterm] - $early_mean))}]
            if {$trial < [lindex $best 3]} {
              set best [list $net $index $with_delay $trial]
            }
          }
        }
      }
      lassign $best net index with_delay error
      set_macro_source $inst $net $with_delay
      edit_kept [list $inst] {
        $inst swapMaster [$db findMaster [lindex $clock_macro_sizes $index]]
      }
      estimate_parasitics $estimate
      puts [format "macro clocks: %s measured, %.1f ps from the mean, was %.1f ps" $name $error $start]
    }
    if {$pass > 0 && $outside == 0} {
      break
    }
    strengthen_macro_sources
    detailed_placement
    estimate_parasitics $estimate
  }
}

proc macro_buffers {} {
  return [lsearch -all -inline -not -glob [insts_named clock_macro_*] *_delay]
}

# Late and early delay of a delay buffer, read on those in the tree; the
# balance step stands in where there are none yet.
proc delay_guess {} {
  global clock_balance_step
  set late {}
  set early {}
  foreach inst [insts_named clock_*_delay*] {
    lappend late [expr {[arrival [$inst findITerm Y]] - [arrival [$inst findITerm A]]}]
    lappend early [expr {[fast_arrival [$inst findITerm Y]] - [fast_arrival [$inst findITerm A]]}]
  }
  if {$late eq {}} {
    return [list [expr {2.0 * $clock_balance_step}] $clock_balance_step]
  }
  return [list [mean $late] [mean $early]]
}

# Hangs a macro buffer on a tree net, directly or through a delay buffer of
# its own, which is made or removed as needed.
proc set_macro_source {inst net delayed} {
  global clock_delay_buffer
  set block [ord::get_db_block]
  set input [$inst findITerm A]
  set delay [$block findInst [$inst getName]_delay]
  if {$delayed && $delay eq "NULL"} {
    edit_kept [list $inst] {
      $input disconnect
    }
    set delay_net [add_buffer [$inst getName]_delay $clock_delay_buffer [centre_of $inst] $net]
    edit_kept [list $inst] {
      $input connect $delay_net
    }
    $delay_net setDoNotTouch 1
    [$block findInst [$inst getName]_delay] setDoNotTouch 1
  } elseif {!$delayed && $delay ne "NULL"} {
    set delay_net [$input getNet]
    $delay setDoNotTouch 0
    $delay_net setDoNotTouch 0
    edit_kept [list $inst] {
      $input disconnect
    }
    [$delay findITerm A] disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net
    edit_kept [list $inst] {
      $input connect $net
    }
  } else {
    set feed [expr {$delayed ? [$delay findITerm A] : $input}]
    if {[$feed getNet] ne $net} {
      edit_kept [list [$feed getInst]] {
        $feed disconnect
        $feed connect $net
      }
    }
  }
}

# A macro clock pin is as heavy as some fifty register clock pins, so each
# macro buffer loads the tree net that feeds it more than the tree builder
# allowed for. The driver of such a net takes a larger tree buffer where the
# net's slew is over the limit.
proc strengthen_macro_sources {} {
  global clock_tree_buffers clock_slew_max
  set db [ord::get_db]
  set nets {}
  foreach inst [insts_named clock_macro_*] {
    lappend nets [[$inst findITerm A] getNet]
  }
  foreach net [lsort -unique $nets] {
    set driver [[driver_of $net] getInst]
    set size [lsearch $clock_tree_buffers [[$driver getMaster] getName]]
    if {[$driver isDoNotTouch] || $size < 0} {
      continue
    }
    while {[net_slew $net] > $clock_slew_max && [incr size] < [llength $clock_tree_buffers]} {
      $driver swapMaster [$db findMaster [lindex $clock_tree_buffers $size]]
    }
  }
}

# The tree builder sizes its own buffers but leaves each clock gate at the
# size that synthesis gave it, though the gate drives the first level of
# its branch. A gate whose net is over the limit steps up through the
# sizes until it is within it, and never steps down.
proc strengthen_clock_gates {} {
  global clock_gate_sizes clock_slew_max clock_gate_reach
  set db [ord::get_db]
  foreach inst [[ord::get_db_block] getInsts] {
    set size [lsearch $clock_gate_sizes [[$inst getMaster] getName]]
    set output [$inst findITerm GCLK]
    if {$size < 0 || [$output getNet] eq "NULL"} {
      continue
    }
    while {[net_slew [$output getNet]] > $clock_slew_max && [incr size] < [llength $clock_gate_sizes]} {
      edit_kept [list $inst] {
        $inst swapMaster [$db findMaster [lindex $clock_gate_sizes $size]]
      }
    }

    # A gate whose registers lie on both sides of the log field drives its
    # branch across it, a wire that the estimate reads well under its routed
    # slew. Such a gate moves to the middle of its loads, which halves the
    # longest wire.
    set places [lmap iterm [[$output getNet] getITerms] {
      expr {[$iterm isInputSignal] ? [centre_of [$iterm getInst]] : [continue]}}]
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    lassign [centre_of $inst] gate_x gate_y
    set x [mean $xs]
    set y [mean $ys]
    set reach [tcl::mathfunc::max {*}[lmap px $xs py $ys {expr {abs($px - $gate_x) + abs($py - $gate_y)}}]]
    if {$reach > $clock_gate_reach} {
      edit_kept [list $inst] {
        $inst setLocation [dbu [expr {$x - [um [[$inst getMaster] getWidth]] / 2}]] \
          [dbu [expr {$y - [um [[$inst getMaster] getHeight]] / 2}]]
      }
      lappend moved $inst
      puts [format "clock gates: %s moved to %.1f %.1f um, its farthest load was %.1f um away" \
        [$inst getName] $x $y $reach]
    }
  }
  if {[info exists moved]} {
    detailed_placement
  }
}

proc report_macro_clocks {channel} {
  set registers {}
  set early {}
  foreach tap [taps] {
    set below [registers_below [[$tap findITerm Y] getNet]]
    set arrivals [lmap iterm $below {arrival $iterm}]
    lappend registers {*}$arrivals
    lappend early {*}[lmap iterm $below {fast_arrival $iterm}]
    puts $channel [format "%s %s: registers %.1f to %.1f ps, mean %.1f ps, slew %.1f ps" [$tap getName] \
      [[$tap getMaster] getName] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals] \
      [net_slew [[$tap findITerm Y] getNet]]]
  }
  foreach inst [concat [insts_named clock_root] [insts_named clock_side_*] [insts_named clock_branch_*]] {
    puts $channel [format "%s %s: slew %.1f ps" [$inst getName] [[$inst getMaster] getName] \
      [net_slew [[$inst findITerm Y] getNet]]]
  }
  set register_mean [mean $registers]
  set register_early_mean [mean $early]
  foreach inst [macro_buffers] {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        puts $channel [format "%s/%s by %s %s: %+.1f ps from the register mean of %.1f ps (fast %+.1f ps), slew %.1f ps" \
          [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$inst getName] [[$inst getMaster] getName] \
          [expr {[arrival $iterm] - $register_mean}] $register_mean \
          [expr {[fast_arrival $iterm] - $register_early_mean}] [slew $iterm]]
      }
    }
  }
}
