source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/clock.tcl
source $flow_dir/clock_lp.tcl

# The tree of the derivative with gated macro clocks. It is the released
# tree, with each macro gate standing where the released tree puts a macro
# buffer. This session reads the functional constraints once; the repairs
# follow in sessions of their own.
open_corner_stage 6_place
read_constraints
set block [ord::get_db_block]
set report $build/7_1_tree.rpt
set out [open $report w]

proc split_by_weight {sinks count} {
  if {$count <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$span_x >= $span_y ? 1 : 2}] $sinks]
  set first_count [expr {$count / 2}]
  set total [tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 3}]]
  set share [expr {$total * $first_count / double($count)}]
  set sum 0
  set cut 0
  foreach sink $sorted {
    if {$sum >= $share} {
      break
    }
    set sum [expr {$sum + [lindex $sink 3]}]
    incr cut
  }
  return [concat [split_by_weight [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [split_by_weight [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

proc centroid {sinks} {
  set sx 0
  set sy 0
  set sw 0
  foreach sink $sinks {
    lassign $sink iterm x y weight
    set sx [expr {$sx + $weight * $x}]
    set sy [expr {$sy + $weight * $y}]
    set sw [expr {$sw + $weight}]
  }
  return [list [expr {$sx / $sw}] [expr {$sy / $sw}]]
}

# BANDS
set field_bottom Inf
set field_top -Inf
set south_top -Inf
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master in {fakeram_256x64 fakeram7_256x32}} {
    set field_bottom [expr {min($field_bottom, [um [$box yMin]])}]
    set field_top [expr {max($field_top, [um [$box yMax]])}]
    regexp {g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane
    lappend slice($lane) [um [$box xMin]] [um [$box xMax]]
  } elseif {$master eq "fakeram7_64x256"} {
    set south_top [expr {max($south_top, [um [$box yMax]])}]
  }
}
set lanes [array size slice]
set core [$block getCoreArea]
set north_y [expr {($field_top + [um [$core yMax]]) / 2}]
set middle_y [expr {($south_top + $field_bottom) / 2}]
set centre_x [expr {([um [$core xMin]] + [um [$core xMax]]) / 2}]
puts $out [format "bands: middle %.2f to %.2f um, log field to %.2f um, north band to %.2f um, %d lanes" \
  $south_top $field_bottom $field_top [um [$core yMax]] $lanes]

# MACRO GATES
# Each gate's clock input is taken off the clock now and hung on the
# finished register tree below, as the released tree does with the macro
# clock pins themselves.
set pairs [macro_gate_pairs]
foreach pair $pairs {
  [[lindex $pair 0] findITerm CLK] disconnect
}
puts $out "macro clock pins: [llength $pairs], each behind its own gate"

# TAPS
set clock_net [[$block findBTerm clk] getNet]
set north {}
set south {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set weight 1
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    set weight [expr {max(1, [llength [registers_below [$gated getNet]]])}]
  }
  set sink [list $iterm {*}[centre_of $inst] $weight]
  if {[lindex $sink 2] > $field_top} {
    lappend north $sink
  } else {
    lappend south $sink
  }
}
set north_taps {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set low [tcl::mathfunc::min {*}$slice($lane)]
  set high [tcl::mathfunc::max {*}$slice($lane)]
  lappend north_taps [list [expr {($low + $high) / 2}] $north_y]
  set north_group($lane) {}
}
foreach sink $north {
  lappend north_group([nearest [lindex $sink 1] [lindex $sink 2] $north_taps]) $sink
}
set groups {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend groups [list north $lane [lindex $north_taps $lane] $north_group($lane)]
}
set index 0
foreach group [lsort -command {apply {{a b} {expr {[lindex [centroid $a] 0] < [lindex [centroid $b] 0] ? -1 : 1}}}} \
    [split_by_weight $south $lanes]] {
  lappend groups [list south $index [centroid $group] $group]
  incr index
}

# TRUNK
set root_net [add_buffer clock_root $clock_root_buffer [list $centre_x $middle_y] $clock_net]
set trunk_nets [list $root_net]
set trunk_cells [list clock_root]
set tap_cells {}
foreach side {north south} band_y [list $north_y $middle_y] {
  set side_net [add_buffer clock_side_$side $clock_trunk_buffer [list $centre_x $band_y] $root_net]
  lappend trunk_nets $side_net
  lappend trunk_cells clock_side_$side
  set side_groups [lsearch -all -inline -index 0 $groups $side]
  set half [expr {[llength $side_groups] / 2}]
  foreach part {west east} members [list [lrange $side_groups 0 [expr {$half - 1}]] [lrange $side_groups $half end]] {
    set branch_x [mean [lmap group $members {lindex $group 2 0}]]
    set branch clock_branch_${side}_$part
    set branch_net [add_buffer $branch $clock_trunk_buffer [list $branch_x $band_y] $side_net]
    lappend trunk_nets $branch_net
    lappend trunk_cells $branch
    foreach group $members {
      lassign $group side index location sinks
      set tap clock_tap_${side}_$index
      set tap_net [add_buffer $tap $clock_tap_buffer $location $branch_net]
      lappend tap_cells $tap
      foreach sink $sinks {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $tap_net
      }
      puts $out [format "%s at %.1f %.1f: %d sinks, weight %d" $tap {*}$location [llength $sinks] \
        [tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 3}]]]
    }
  }
}

foreach name [concat $trunk_cells $tap_cells] {
  [$block findInst $name] setDoNotTouch 1
}
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  $net setDoNotTouch 1
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
detailed_placement

# LEAVES
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_tree_buffers -sink_clustering_size $clock_cluster_size \
  -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement
strengthen_clock_gates
rehang_far_gates -placement

foreach tap [taps] {
  assign_ndr -ndr clock_trunk -net [[[$tap findITerm Y] getNet] getName]
}
estimate_parasitics -placement

balance_taps -placement

# MACRO GATES ON THE TREE
# Each gate moves to the row nearest its macro clock pin and takes the net
# that feeds the nearest ungated leaf buffer with room, as the released
# macro buffer does. Its wire to the pin is routed at double width.
set leaf_inputs {}
foreach tap [taps] {
  foreach net [ungated_nets [[$tap findITerm Y] getNet]] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] findITerm A] eq $iterm} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL" && [registers_below $output 0] ne {}} {
          lappend leaf_inputs [list $net {*}[centre_of [[driver_of $net] getInst]]]
          break
        }
      }
    }
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach pair $pairs {
  lassign $pair gate iterm
  set box [$iterm getBBox]
  set px [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set py [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set best {}
  set distance Inf
  set width [um [[$gate getMaster] getWidth]]
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    set x [expr {min(max($px, $x0), $x1 - $width)}]
    set y [expr {min(max($py, $y0), $y1)}]
    set d [expr {abs($x - $px) + abs($y - $py)}]
    if {$d < $distance} {
      set distance $d
      set best [list $x $y0]
    }
  }
  $gate setLocation [dbu [lindex $best 0]] [dbu [lindex $best 1]]
  $gate setPlacementStatus PLACED
  set free [lmap leaf $leaf_inputs {expr {[macro_gates_on [lindex $leaf 0]] < $clock_macro_share ? $leaf : [continue]}}]
  set source [lindex $free [nearest {*}$best [lmap leaf $free {lrange $leaf 1 2}]] 0]
  [$gate findITerm CLK] connect $source
  set net [[$gate findITerm GCLK] getNet]
  $net setSigType CLOCK
  assign_ndr -ndr clock_trunk -net [$net getName]
  $gate setDoNotTouch 1
  $net setDoNotTouch 1
}
detailed_placement
estimate_parasitics -placement
trim_macro_gates $pairs -placement
report_macro_gates $out $pairs

# SELECT PATHS
# Each select must settle at its gate's enable ahead of the gate's own clock
# edge, one gate delay before the macro pin. They are read here, on the
# built tree with the gates at their sizes.
puts $out "after the tree, func: [corner_slacks]"
report_gate_enables $out $pairs
close $out

report_clock_skew >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $report

save_stage 7_1_tree
