# MACRO CLOCK GATES
# In the derivative each macro clock pin is driven by a clock gate of its own,
# which stands where the released tree puts a macro buffer. The gates are
# found from the macro clock pins, by the Liberty clock attribute.

# Pairs {gate pin} of every macro clock pin and the gate that drives it
proc macro_gate_pairs {} {
  set block [ord::get_db_block]
  set pairs {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name [$master getName]
    set pins [lsort -unique [lmap pin \
      [get_lib_pins -of_objects [get_lib_cells */$name] -filter "is_clock == 1"] {get_property $pin name}]]
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "[$inst getName]/$pin has no clock"
      }
      set driver [driver_of $net]
      if {$driver eq "NULL" || [[$driver getInst] findITerm GCLK] eq "NULL"} {
        error "[$inst getName]/$pin is not driven by a clock gate"
      }
      set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      if {[llength $loads] != 1} {
        error "the gate of [$inst getName]/$pin drives [llength $loads] pins"
      }
      lappend pairs [list [$driver getInst] $iterm]
    }
  }
  return [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} $pairs]
}

# The macro gates, and the delay buffers in front of them, on a tree net
proc macro_gates_on {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clock_gate_delay_* [$inst getName]]
        || ([$inst findITerm CLK] eq $iterm && [is_macro_gate $inst])} {
      incr count
    }
  }
  return $count
}

proc is_macro_gate {inst} {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# Index of the smallest gate whose output keeps within the clock slew limit,
# or of the largest where none does. The gate is left at that size.
proc gate_slew_floor {inst sizes limit} {
  set db [ord::get_db]
  set net [[$inst findITerm GCLK] getNet]
  set index 0
  foreach size $sizes {
    edit_kept [list $inst] {
      $inst swapMaster [$db findMaster $size]
    }
    if {[net_slew $net] <= $limit} {
      break
    }
    incr index
  }
  return [expr {min($index, [llength $sizes] - 1)}]
}

# The delay buffer in front of a gate is named by the gate's place in the
# sorted list of gates, since the gates' own names hold brackets.
proc gate_delay_name {index} {
  return clock_gate_delay_$index
}

# Hangs a gate's clock input on a tree net, directly or through a delay
# buffer beside the gate, which is made again for each choice.
proc set_gate_source {inst index net delayed} {
  global clock_delay_buffer
  set block [ord::get_db_block]
  set input [$inst findITerm CLK]
  set delay_name [gate_delay_name $index]
  set delay [$block findInst $delay_name]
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
  if {!$delayed} {
    edit_kept [list $inst] {
      $input connect $net
    }
    return
  }
  set delay_net [add_buffer $delay_name $clock_delay_buffer [centre_of $inst] $net]
  edit_kept [list $inst] {
    $input connect $delay_net
  }
  $delay_net setDoNotTouch 1
  [$block findInst $delay_name] setDoNotTouch 1
}

# The tree nets that may feed a macro gate: ungated nets no more than the
# allowed levels above the registers, with the places of their pins.
proc gate_tree_nets {} {
  global clock_macro_levels
  set tree_nets {}
  foreach tap [taps] {
    foreach net [lreverse [ungated_nets [[$tap findITerm Y] getNet]]] {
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
  return $tree_nets
}

# A macro gate loads the tree net that feeds it more than the tree builder
# allowed for. The driver of such a net takes a larger tree buffer where the
# net's slew is over the limit.
proc strengthen_gate_sources {pairs} {
  global clock_tree_buffers clock_slew_max
  set db [ord::get_db]
  set block [ord::get_db_block]
  set nets {}
  set index 0
  foreach pair $pairs {
    set delay [$block findInst [gate_delay_name $index]]
    set feed [expr {$delay ne "NULL" ? [$delay findITerm A] : [[lindex $pair 0] findITerm CLK]}]
    lappend nets [$feed getNet]
    incr index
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

# GATE TRIM
# Each macro clock pin is aimed at the register mean at both corners, as the
# released tree aims its macro buffers. A gate takes the size, the tree net
# within reach and a delay buffer in front or none that bring its pin
# closest, each choice measured in place. A gate never goes below the size
# that keeps its pin within the clock slew limit, and no choice may take the
# gate's clock input or its tree net over that limit. On a routed database
# (no estimate) a gate keeps its tree net, so that the extracted wires stay
# valid, and tries only its size and the delay buffer. Wires estimated from
# the placement read well under their routed slew, so the tree's own limit
# holds there. Global routes read under detailed ones on the longest tree
# nets, so they have a limit of their own.
proc trim_macro_gates {pairs estimate} {
  global macro_gate_sizes clock_macro_aim clock_macro_window clock_macro_reach clock_macro_share gate_candidates \
    gate_passes clock_slew_max clock_slew_max_global clock_slew_max_routed
  set routed [expr {$estimate eq ""}]
  set slew_limit [expr {$estimate eq "-placement" ? $clock_slew_max
    : $estimate eq "-global_routing" ? $clock_slew_max_global : $clock_slew_max_routed}]
  set db [ord::get_db]
  set block [ord::get_db_block]
  set registers {}
  foreach tap [taps] {
    lappend registers {*}[registers_below [[$tap findITerm Y] getNet]]
  }
  set tree_nets [gate_tree_nets]
  set index 0
  foreach pair $pairs {
    set inst [lindex $pair 0]
    set size [lsearch $macro_gate_sizes [[$inst getMaster] getName]]
    set floor($index) [gate_slew_floor $inst $macro_gate_sizes $slew_limit]
    if {$size > $floor($index)} {
      edit_kept [list $inst] {
        $inst swapMaster [$db findMaster [lindex $macro_gate_sizes $size]]
      }
    }
    incr index
  }

  for {set pass 0} {$pass < $gate_passes} {incr pass} {
    if {!$routed} {
      strengthen_gate_sources $pairs
    }
    refresh $estimate
    set late_mean [mean [lmap iterm $registers {arrival $iterm}]]
    set early_mean [mean [lmap iterm $registers {fast_arrival $iterm}]]
    set bound [expr {$pass == 0 ? $clock_macro_aim : $clock_macro_window}]
    set late_step [lindex [delay_guess] 0]
    set outside 0
    set worst 0
    set index -1
    foreach pair $pairs {
      incr index
      lassign $pair inst iterm
      set error [expr {max(abs([arrival $iterm] - $late_mean), abs([fast_arrival $iterm] - $early_mean))}]
      set worst [expr {max($worst, $error)}]
      if {$error <= $bound} {
        continue
      }
      incr outside
      set delay [$block findInst [gate_delay_name $index]]
      set delayed [expr {$delay ne "NULL"}]
      set source [[expr {$delayed ? [$delay findITerm A] : [$inst findITerm CLK]}] getNet]
      set start $error
      set best [list $source [lsearch $macro_gate_sizes [[$inst getMaster] getName]] $delayed $error]
      # Nets within reach with room, those whose drivers' arrivals would
      # bring the pin closest, with or without a delay buffer, if the wire
      # stayed as it is
      lassign [centre_of $inst] x y
      set offset [expr {[arrival $iterm] - [arrival [driver_of $source]] - ($delayed ? $late_step : 0)}]
      set near {}
      foreach candidate [expr {$routed ? {} : $tree_nets}] {
        lassign $candidate net places
        if {$net ne $source && [distance_to $x $y $places] <= $clock_macro_reach && [macro_gates_on $net] < $clock_macro_share} {
          set guess [expr {[arrival [driver_of $net]] + $offset - $late_mean}]
          lappend near [list [expr {min(abs($guess), abs($guess + $late_step))}] $net]
        }
      }
      set candidates [concat [list $source] [lmap entry [lrange [lsort -real -index 0 $near] 0 [expr {$gate_candidates - 1}]] {lindex $entry 1}]]
      foreach net $candidates {
        foreach with_delay {0 1} {
          set_gate_source $inst $index $net $with_delay
          refresh $estimate
          for {set size $floor($index)} {$size < [llength $macro_gate_sizes]} {incr size} {
            edit_kept [list $inst] {
              $inst swapMaster [$db findMaster [lindex $macro_gate_sizes $size]]
            }
            set trial [expr {max(abs([arrival $iterm] - $late_mean), abs([fast_arrival $iterm] - $early_mean))}]
            set slews [list [net_slew $net] [net_slew [[$inst findITerm CLK] getNet]] [slew $iterm]]
            if {$trial < [lindex $best 3] && [tcl::mathfunc::max {*}$slews] <= $slew_limit} {
              set best [list $net $size $with_delay $trial]
            }
          }
        }
      }
      lassign $best net size with_delay error
      set_gate_source $inst $index $net $with_delay
      edit_kept [list $inst] {
        $inst swapMaster [$db findMaster [lindex $macro_gate_sizes $size]]
      }
      refresh $estimate
      puts [format "macro gates: %s measured, %.1f ps from the mean, was %.1f ps" [$inst getName] $error $start]
    }
    puts [format "macro gates: pass %d, register mean %.1f ps, worst %.1f ps, %d outside %.1f ps" \
      $pass $late_mean $worst $outside $bound]
    if {$pass > 0 && $outside == 0} {
      break
    }
    if {!$routed} {
      detailed_placement
    }
  }
}

proc refresh {estimate} {
  if {$estimate ne ""} {
    estimate_parasitics $estimate
  }
}

# The farthest macro pin from the register mean, at either corner
proc macro_gates_off {pairs} {
  set registers {}
  foreach tap [taps] {
    lappend registers {*}[registers_below [[$tap findITerm Y] getNet]]
  }
  set late_mean [mean [lmap iterm $registers {arrival $iterm}]]
  set early_mean [mean [lmap iterm $registers {fast_arrival $iterm}]]
  return [tcl::mathfunc::max 0 {*}[lmap pair $pairs {
    set iterm [lindex $pair 1]
    expr {max(abs([arrival $iterm] - $late_mean), abs([fast_arrival $iterm] - $early_mean))}}]]
}

proc report_macro_gates {channel pairs} {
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
  set register_mean [mean $registers]
  set register_early_mean [mean $early]
  foreach pair $pairs {
    lassign $pair inst iterm
    set input [$inst findITerm CLK]
    puts $channel [format "%s/%s by %s %s: %+.1f ps from the register mean of %.1f ps (fast %+.1f ps), slew %.1f ps, gate delay %.1f ps" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$inst getName] [[$inst getMaster] getName] \
      [expr {[arrival $iterm] - $register_mean}] $register_mean \
      [expr {[fast_arrival $iterm] - $register_early_mean}] [slew $iterm] [expr {[arrival $iterm] - [arrival $input]}]]
  }
}

# The setup slack at each gate's enable, the select path's own, at SS
proc report_gate_enables {channel pairs} {
  foreach pair $pairs {
    set inst [lindex $pair 0]
    set pin [get_pins "[$inst getName]/ENA"]
    set path [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0]
    if {$path eq {}} {
      puts $channel [format "%s/ENA: no timed path" [$inst getName]]
      continue
    }
    puts $channel [format "%s/ENA: setup slack %.1f ps at SS, from %s" [$inst getName] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]]]
  }
}
