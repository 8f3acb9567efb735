source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/clock.tcl

# Each round reads the database of the one before, so that a second round
# judges the first one's buffers on their routed wires.
set from [env_or ECO_FROM 8_2_route]
set to [env_or ECO_TO 8_3_eco]
open_corner_stage $from
set block [ord::get_db_block]
set report $build/$to.rpt
set out [open $report w]

# PARASITICS
# The routed database's own extraction, which the kit's single set of rules
# gives to both corners. It is read before the constraints, so that the port
# budgets count from the register nearest the mean of the routed arrivals,
# as at sign-off, and again after them for the loads that they set.
proc read_routed_mode {mode {scan_enable_free 0}} {
  global build corner_libraries from
  foreach corner [dict keys $corner_libraries] {
    read_spef -corner $corner $build/$from.spef
  }
  read_mode $mode $scan_enable_free
  foreach corner [dict keys $corner_libraries] {
    read_spef -corner $corner $build/$from.spef
  }
}

proc register_means {} {
  set registers [registers_below [[[ord::get_db_block] findBTerm clk] getNet]]
  return [list [mean [lmap iterm $registers {arrival $iterm}]] [mean [lmap iterm $registers {fast_arrival $iterm}]]]
}

# Each macro clock pin with its buffer and its offsets from the register
# mean, at the slow corner and at the fast one
proc macro_offsets {means} {
  lassign $means late_mean early_mean
  set offsets {}
  foreach inst [macro_buffers] {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend offsets [list $inst $iterm [expr {[arrival $iterm] - $late_mean}] \
          [expr {[fast_arrival $iterm] - $early_mean}]]
      }
    }
  }
  return $offsets
}

proc register_skew {} {
  set arrivals [lmap iterm [registers_below [[[ord::get_db_block] findBTerm clk] getNet]] {arrival $iterm}]
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

proc farthest_macro {offsets} {
  return [tcl::mathfunc::max 0 {*}[lmap entry $offsets {
    expr {max(abs([lindex $entry 2]), abs([lindex $entry 3]))}}]]
}

# FINDINGS
# Setup and slews are judged in functional mode, hold with the scan enable
# left free as in the earlier repairs.
read_routed_mode func
set setup [sta::worst_slack -max -corner slow]
set means [register_means]

# Held at 0, the scan-enable tree carries no slew, so slews are read with
# the enable free, as sign-off reads them.
read_routed_mode func 1
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
set offsets [macro_offsets $means]
set macro_worst [farthest_macro $offsets]
set skew [register_skew]
read_routed_mode func 1
set hold [sta::worst_slack -min -corner fast]
puts $out [format "routed: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations, macro clocks within %.1f ps, register skew %.1f ps" \
  $setup $hold $slews $caps $macro_worst $skew]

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

if {$setup >= $eco_setup_target && $hold >= $eco_hold_target && $slews == 0 && $caps == 0 && $macro_worst <= $clock_macro_window
    && $skew <= $clock_routed_skew} {
  keep_routed $out "nothing to repair"
}

# Every cell's master and place, and every routed net's pins, before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
}

global_route -start_incremental

# TAPS
# The taps were balanced on estimates, and detailed routing can move a whole
# tap's registers by 20 ps from their global routes. Where the registers spread over clock_routed_skew at SS, each
# tap off the register mean takes the size that brings its registers'
# mean closest, tried in place on the extracted wires, and a tap still
# early takes a delay buffer in front, before the timing repairs read the
# clocks. The macro clocks below are aimed at the mean that results.
if {$skew > $clock_routed_skew} {
  read_routed_mode func
  set db [ord::get_db]
  set aim [lindex [register_means] 0]
  foreach tap [taps] {
    set registers [registers_below [[$tap findITerm Y] getNet]]
    set tap_mean [mean [lmap iterm $registers {arrival $iterm}]]
    if {abs($aim - $tap_mean) <= $clock_balance_trim} {
      continue
    }
    set size [[$tap getMaster] getName]
    set best $size
    set left [expr {$aim - $tap_mean}]
    foreach trial_size [lrange $clock_tap_sizes [slew_floor $tap $clock_tap_sizes] end] {
      edit_kept [list $tap] {
        $tap swapMaster [$db findMaster $trial_size]
      }
      set trial [expr {$aim - [mean [lmap iterm $registers {arrival $iterm}]]}]
      if {abs($trial) < abs($left)} {
        set left $trial
        set best $trial_size
      }
    }
    edit_kept [list $tap] {
      $tap swapMaster [$db findMaster $best]
    }
    set name [$tap getName]
    if {$left > $clock_balance_step} {
      edit_kept [list $tap [[$tap findITerm A] getNet]] {
        insert_buffer -buffer_cell $clock_delay_buffer -load_pins [list $name/A] \
          -buffer_name ${name}_${to}_delay -net_name ${name}_${to}_delay_net
      }
      set delay_net [[$tap findITerm A] getNet]
      $delay_net setDoNotTouch 1
      [[driver_of $delay_net] getInst] setDoNotTouch 1
      set left [expr {$aim - [mean [lmap iterm $registers {arrival $iterm}]]}]
      set best "$best behind a delay buffer"
    }
    puts $out [format "%s: %s to %s, its registers %+.1f ps from the mean, were %+.1f ps" $name $size $best \
      [expr {-$left}] [expr {$tap_mean - $aim}]]
  }
  set means [register_means]
  set offsets [macro_offsets $means]
  set macro_worst [farthest_macro $offsets]
  puts $out [format "register skew %.1f ps after the taps" [register_skew]]
}

# TIMING AND SLEWS
# The scan-enable tree is kept from the placement repairs, which would
# rebuild it as long chains; here a slow net of it may take a buffer.
read_routed_mode func 1
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  set scan_nets {}
  foreach net [$block getNets] {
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
read_routed_mode func
# The margin covers the change that the new wires bring, a few ps once
# they are routed and extracted.
if {[sta::worst_slack -max -corner slow] < $eco_setup_target} {
  repair_timing -setup -setup_margin $setup_margin
}

# Hold misses that the repair leaves get a delay cell in front of each
# failing register or macro pin.
read_routed_mode func 1
if {[sta::worst_slack -min -corner fast] < $eco_hold_target} {
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin
  set index 0
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $eco_hold_target \
      -group_path_count 100 -endpoint_path_count 1] {
    insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [$path pin] \
      -buffer_name ${to}_hold_$index -net_name ${to}_hold_net_$index
    incr index
  }
  set_dont_use $hold_cells
}

# MACRO CLOCKS
# The timing repairs come first, while every net has its routed wires.
# Each macro clock pin outside the window then takes the size of its buffer
# that brings it closest at both corners. The buffer keeps its net, so the
# extracted wires stay valid while the sizes are tried. A trial without a
# delay buffer changes a net, whose new load is then judged without its
# wire.
if {$macro_worst > $clock_macro_window} {
  read_routed_mode func
  set db [ord::get_db]
  lassign $means late_mean early_mean
  set late_pins {}
  foreach entry $offsets {
    lassign $entry inst iterm late early
    set error [expr {max(abs($late), abs($early))}]
    if {$error <= $clock_macro_aim} {
      continue
    }
    set best [[$inst getMaster] getName]
    set floor [slew_floor $inst $clock_macro_sizes]
    foreach size [lrange $clock_macro_sizes $floor end] {
      edit_kept [list $inst] {
        $inst swapMaster [$db findMaster $size]
      }
      set trial_error [expr {max(abs([arrival $iterm] - $late_mean), abs([fast_arrival $iterm] - $early_mean))}]
      if {$trial_error < $error} {
        set error $trial_error
        set best $size
      }
    }
    edit_kept [list $inst] {
      $inst swapMaster [$db findMaster $best]
    }

    # A pin still early takes a delay buffer in front of its own buffer.
    set input [$inst findITerm A]
    if {$error > $clock_macro_window && $late < 0} {
      set name [$inst getName]
      edit_kept [list $inst [$input getNet]] {
        insert_buffer -buffer_cell $clock_delay_buffer -load_pins [list $name/A] \
          -buffer_name ${name}_eco_delay -net_name ${name}_eco_delay_net
      }
      set trial_error [expr {max(abs([arrival $iterm] - $late_mean), abs([fast_arrival $iterm] - $early_mean))}]
      puts $out [format "%s: delay buffer added, %.1f ps from the mean, was %.1f ps" $name $trial_error $error]
      continue
    }

    # A pin still late that has a delay buffer in front of its own buffer
    # tries without it, and keeps whichever comes closer.
    set driver [driver_of [$input getNet]]
    if {$error <= $clock_macro_window || $late < 0 || $driver eq "NULL"} {
      continue
    }
    if {![string match clock_*_delay* [[$driver getInst] getName]]} {
      lappend late_pins [list $inst $iterm]
      continue
    }
    set delay [$driver getInst]
    set delay_output [$input getNet]
    set delay_input [[$delay findITerm A] getNet]
    if {![string match clock_*_delay* [$delay getName]] || [llength [$delay_output getITerms]] != 2} {
      continue
    }
    edit_kept [list $inst $delay $delay_output $delay_input] {
      $input disconnect
      $input connect $delay_input
    }
    set trial_error [expr {max(abs([arrival $iterm] - $late_mean), abs([fast_arrival $iterm] - $early_mean))}]
    if {$trial_error < $error} {
      $delay setDoNotTouch 0
      $delay_output setDoNotTouch 0
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delay_output
      puts $out [format "%s: delay buffer taken out, %.1f ps from the mean" [$inst getName] $trial_error]
      set error $trial_error
    } else {
      edit_kept [list $inst $delay_input $delay_output] {
        $input disconnect
        $input connect $delay_output
      }
    }
    if {$error > $clock_macro_window} {
      lappend late_pins [list $inst $iterm]
    }
  }

  # A pin still late moves its buffer, or the delay buffer in front of it, to
  # an earlier net of the register tree within reach that has room, the one
  # whose driver is earlier by about the pin's lateness. The new wire is
  # estimated here, and the next round reads it routed.
  set tree_nets {}
  if {$late_pins ne {}} {
    foreach tap [taps] {
      lappend tree_nets {*}[ungated_nets [[$tap findITerm Y] getNet]]
    }
  }
  foreach entry $late_pins {
    lassign $entry inst iterm
    set input [$inst findITerm A]
    set feeder [driver_of [$input getNet]]
    if {$feeder ne "NULL" && [string match clock_*_delay* [[$feeder getInst] getName]]
        && [llength [[$input getNet] getITerms]] == 2} {
      set input [[$feeder getInst] findITerm A]
    }
    set source [$input getNet]
    set here [arrival [driver_of $source]]
    set error [expr {max(abs([arrival $iterm] - $late_mean), abs([fast_arrival $iterm] - $early_mean))}]
    set lateness [expr {[arrival $iterm] - $late_mean}]
    lassign [centre_of $inst] x y
    set best {}
    set best_guess $error
    foreach net $tree_nets {
      set driver [driver_of $net]
      if {$net eq $source || [$net isDoNotTouch] || $driver eq "NULL" || [string match clock_macro_* [[$driver getInst] getName]]
          || [macro_buffers_on $net] >= $clock_macro_share} {
        continue
      }
      set places [lmap load [$net getITerms] {centre_of [$load getInst]}]
      if {[distance_to $x $y $places] > $clock_macro_reach} {
        continue
      }
      set guess [expr {abs($lateness - ($here - [arrival $driver]))}]
      if {$guess < $best_guess} {
        set best $net
        set best_guess $guess
      }
    }
    if {$best eq {}} {
      puts $out [format "%s: no earlier tree net within reach, %.1f ps from the mean" [$inst getName] $error]
      continue
    }
    edit_kept [list [$input getInst] $source] {
      $input disconnect
      $input connect $best
    }
    set trial_error [expr {max(abs([arrival $iterm] - $late_mean), abs([fast_arrival $iterm] - $early_mean))}]
    if {$trial_error < $error} {
      puts $out [format "%s: moved to %s, %.1f ps from the mean, was %.1f ps" [$inst getName] [$best getName] \
        $trial_error $error]
    } else {
      edit_kept [list [$input getInst] $source] {
        $input disconnect
        $input connect $source
      }
      puts $out [format "%s: kept on its net, %s gave %.1f ps, %.1f ps from the mean" [$inst getName] [$best getName] \
        $trial_error $error]
    }
  }
  puts $out [format "macro clocks within %.1f ps after sizing" [farthest_macro [macro_offsets $means]]]
}

# LEGALIZE
# Only new, resized or moved cells may move; the others are locked around
# the placer and placed again after it.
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
  keep_routed $out "the repairs changed no cell"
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
# Every net whose pins changed or moved loses its wires and is routed again.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getWire] ne "NULL" && [dict exists $pins_before $name] && [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $out "[llength $changed] cells new, resized or moved; [dict size $touched] nets routed again"
global_route -end_incremental
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/${to}_drc.rpt -verbose 1
set markers [open $build/${to}_drc.rpt]
puts $out "router violations: [regexp -all -line {^violation type} [read $markers]]"
close $markers
puts $out "antenna violations: [check_antennas -report_file $build/${to}_antenna.rpt]"
close $out
save_stage $to
