source [file join [file dirname [info script]] common.tcl]

open_stage 5_3_stitch
read_constraints
set block [ord::get_db_block]

# PORT BUFFERS
# Each switching port meets one buffer next to its pin, so that the chip's
# wire sees a known load or driver and no long net reaches into the block.
buffer_ports -inputs -outputs

# PLACEMENT
global_placement -incremental -timing_driven -density $place_density

# The lane fences end here, so that repair and clock buffers may use the
# whole north band.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SCAN ENABLE TREE
# The scan enable pins are split by place, the longer side first, into groups
# of at most scan_enable_fanout, each driven by a buffer at its centre; the
# buffers are grouped the same way, level by level, up to a single root next
# to nothing but the port. Above the first level a group spans a large part of
# the die, so those buffers are the strong trunk size and take fewer loads.
# It is built here, after the last global placement, because the flops move
# far enough in it to spread a group stitched earlier over 90 um. The tree's
# nets are kept from the repairs, which would rebuild it as long chains.
proc split_by_place {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_place [lrange $sorted $half end] $size]]
}

set db [ord::get_db]
set enable_net [[$block findBTerm scan_en] getNet]
$enable_net setDoNotTouch 0
set tree_nets [list $enable_net]
set leaf_master [$db findMaster $scan_enable_buffer]
set trunk_master [$db findMaster $scan_enable_trunk_buffer]
set loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
  }
}
set level 0
set tree_buffers 0
while {[llength $loads] > 1} {
  set buffer_master [expr {$level == 0 ? $leaf_master : $trunk_master}]
  set fanout [expr {$level == 0 ? $scan_enable_fanout : $scan_enable_trunk_fanout}]
  set next {}
  set group_index 0
  foreach group [split_by_place $loads $fanout] {
    # The buffer and its net need different names, or the written netlist declares one name twice.
    set name "scan_en_tree_${level}_$group_index"
    set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
    set net [odb::dbNet_create $block $name]
    lappend tree_nets $net
    set x 0
    set y 0
    foreach load $group {
      lassign $load iterm load_x load_y
      $iterm disconnect
      $iterm connect $net
      incr x $load_x
      incr y $load_y
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $enable_net
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] {*}[$buffer getLocation]]
    incr group_index
    incr tree_buffers
  }
  set loads $next
  incr level
}
foreach net $tree_nets {
  $net setDoNotTouch 1
}
global_connect
puts "scan: scan_en tree of $level levels, $tree_buffers buffers, at most $scan_enable_fanout loads each"

estimate_parasitics -placement
repair_design
detailed_placement

# The placer's own repairs buffer wide nets as long chains; a setup repair
# here takes most of them out again.
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
repair_timing -setup
detailed_placement

# The setup repair may take out a port's buffer and feed logic from the port
# directly. Such a port gets a buffer next to its pin again, in front of all
# its loads.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set rebuffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports
      || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads [$net getITerms]
  set logic [lmap iterm $loads {
    expr {[regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}}]
  if {$logic eq {}} {
    continue
  }
  set name [$bterm getName]
  insert_buffer -buffer_cell $port_buffer \
    -load_pins [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] \
    -buffer_name port_buffer_$rebuffered -net_name port_buffer_net_$rebuffered
  incr rebuffered
  puts "ports: $name buffered again"
}
if {$rebuffered} {
  detailed_placement
}

# Later repairs may take a port's buffer out again, so each input port's net
# is kept from here on.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getIoType] eq "INPUT" && [$bterm getName] ni $clock_ports
      && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
  }
}

improve_placement
check_placement

# REPORTS
estimate_parasitics -placement
set report $build/6_place.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report

# The scan_en tree, level by level from the port through buffers and inverters.
set level 0
set nets [list [[$block findBTerm scan_en] getNet]]
set summary {}
while {$nets ne {}} {
  set next {}
  set enables 0
  set others 0
  set widest 0
  foreach net $nets {
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      set inputs 0
      set outputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          incr inputs
        } elseif {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend outputs [$pin getNet]
        }
      }
      if {[[$iterm getMTerm] getName] eq "SE"} {
        incr enables
      } elseif {$inputs == 1 && [llength $outputs] == 1} {
        lappend next {*}$outputs
      } else {
        incr others
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
  lappend summary "level $level: [llength $nets] nets, widest fanout $widest, $enables scan enable pins, $others other loads"
  set nets $next
  incr level
}
set out [open $report a]
puts $out "scan_en tree"
foreach line $summary {
  puts $out "  $line"
  puts "scan_en $line"
}
close $out

save_stage 6_place
