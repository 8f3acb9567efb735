source [file join [file dirname [info script]] global.tcl]

# The globally placed database stays beside the one with spares, for comparison.
foreach kind {odb def} {
  file copy -force $build/5_2_global.$kind $build/5_2_without_spares.$kind
}
set db [ord::get_db]
set block [ord::get_db_block]

# MASTERS
set hold_stems [lmap cell $hold_cells {regsub {_ASAP7_75t_\w+$} $cell {}}]
set group_width 0
set group_area 0.0
foreach {type name} $spare_group {
  set master [$db findMaster $name]
  if {$master eq "NULL" || [get_lib_cells -quiet */$name] eq {}} {
    error "spare master $name has no LEF or Liberty view"
  }
  foreach pattern $dont_use_cells {
    if {[string match $pattern $name] && [regsub {_ASAP7_75t_\w+$} $name {}] ni $hold_stems} {
      error "spare master $name is barred by the dont_use pattern $pattern"
    }
  }
  incr group_width [$master getWidth]
  set group_area [expr {$group_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# GROUP COUNT
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] ni $physical_cells} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set group_count [expr {round($spare_share * $cell_area / $group_area)}]
puts [format "spares: standard cells %.1f um2 with the scan flops, a group %.3f um2 on %.3f um of row" \
  $cell_area $group_area [um $group_width]]
puts [format "spares: %d groups for %.1f%% of the standard-cell area" $group_count [expr {100 * $spare_share}]]

# FREE ROW SPANS
# Each row loses its tap cells and the placement blockages over it. Rows
# are cut around the macros and their halos already.
set core [$block getCoreArea]
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set step [[$row getSite] getWidth]
  set row_height [$box dy]
  lappend free($y) [list [$box xMin] [$box xMax] [$box xMin] $step]
  set row_orient($y) [$row getOrient]
}

proc take_span {y low high} {
  global free
  if {![info exists free($y)]} {
    return
  }
  set spans {}
  foreach span $free($y) {
    lassign $span a b origin step
    if {$high <= $a || $low >= $b} {
      lappend spans $span
      continue
    }
    if {$low > $a} {
      lappend spans [list $a $low $origin $step]
    }
    if {$high < $b} {
      lappend spans [list $high $b $origin $step]
    }
  }
  set free($y) $spans
}

foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    take_span [$box yMin] [$box xMin] [$box xMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach y [array names free] {
    if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
      take_span $y [$box xMin] [$box xMax]
    }
  }
}

# The free place nearest a point for a whole group on one row, inside a
# window, as {x y}, or nothing.
proc find_place {x y window} {
  global free row_height group_width core
  lassign $window x0 y0 x1 y1
  set best {}
  set distance Inf
  set first [expr {int(ceil(double($y0 - [$core yMin]) / $row_height))}]
  set last [expr {int(floor(double($y1 - $row_height - [$core yMin]) / $row_height))}]
  for {set k $first} {$k <= $last} {incr k} {
    set row_y [expr {[$core yMin] + $k * $row_height}]
    if {![info exists free($row_y)]} {
      continue
    }
    foreach span $free($row_y) {
      lassign $span a b origin step
      set low [expr {$origin + int(ceil(double(max($a, $x0) - $origin) / $step)) * $step}]
      set high [expr {$origin + int(floor(double(min($b, $x1) - $group_width - $origin) / $step)) * $step}]
      if {$high < $low} {
        continue
      }
      set want [expr {$origin + round(double($x - $group_width / 2 - $origin) / $step) * $step}]
      set place_x [expr {min(max($want, $low), $high)}]
      set d [expr {abs($place_x + $group_width / 2 - $x) + abs($row_y + $row_height / 2 - $y)}]
      if {$d < $distance} {
        set distance $d
        set best [list $place_x $row_y]
      }
    }
  }
  return $best
}

# CONTROL REGIONS
set labels {}
set region_flops {}
foreach region $spare_regions {
  set pattern [set spare_region_$region]
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
      continue
    }
    if {[regexp $pattern [string map {\\ {}} [$inst getName]] -> index]} {
      set box [$inst getBBox]
      lappend found [list $region$index [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {$found eq {}} {
    error "no register matches the spare region $region"
  }
  lappend labels {*}[lsort -dictionary -unique [lmap flop $found {lindex $flop 0}]]
  lappend region_flops {*}$found
}

# The groups on a grid of a pitch, as {label x y}. Every cell with free
# rows takes one group near its centre, and a dense cell two, one in each
# half. Where two regions are dense in one cell, each names one of them.
proc plan_groups {pitch} {
  global core labels region_flops spare_dense_flops
  set step [dbu $pitch]
  set columns [expr {int(ceil(double([$core dx]) / $step))}]
  set rows [expr {int(ceil(double([$core dy]) / $step))}]
  array set held {}
  foreach flop $region_flops {
    lassign $flop label x y
    incr held([expr {($x - [$core xMin]) / $step}],[expr {($y - [$core yMin]) / $step}],$label)
  }
  set groups {}
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x0 [expr {[$core xMin] + $i * $step}]
      set y0 [expr {[$core yMin] + $j * $step}]
      set x1 [expr {min($x0 + $step, [$core xMax])}]
      set y1 [expr {min($y0 + $step, [$core yMax])}]
      set dense {}
      foreach label $labels {
        if {[info exists held($i,$j,$label)] && $held($i,$j,$label) >= $spare_dense_flops} {
          lappend dense $label
        }
      }
      if {$dense eq {}} {
        set places [list [list core $x0 $y0 $x1 $y1]]
      } else {
        set middle [expr {($y0 + $y1) / 2}]
        set places [list [list [lindex $dense 0] $x0 $y0 $x1 $middle] [list [lindex $dense end] $x0 $middle $x1 $y1]]
      }
      foreach place $places {
        lassign $place label wx0 wy0 wx1 wy1
        set location [find_place [expr {($wx0 + $wx1) / 2}] [expr {($wy0 + $wy1) / 2}] [lrange $place 1 4]]
        if {$location ne {}} {
          lappend groups [list $label {*}$location]
        }
      }
    }
  }
  return $groups
}

# PITCH
# The count of groups falls with the pitch, though not evenly, since the
# grid's cells meet the macros differently at each pitch. A bisection finds
# the pitch, and the pitches around it are tried for the count nearest the
# plan.
set low 5.0
set high 60.0
for {set round 0} {$round < 12} {incr round} {
  set pitch [expr {($low + $high) / 2}]
  if {[llength [plan_groups $pitch]] >= $group_count} {
    set low $pitch
  } else {
    set high $pitch
  }
}
set best Inf
set start [expr {floor($low * 10) / 10 - 2.0}]
for {set k 40} {$k >= 0} {incr k -1} {
  set trial [expr {$start + 0.1 * $k}]
  set miss [expr {abs([llength [plan_groups $trial]] - $group_count)}]
  if {$miss < $best} {
    set best $miss
    set pitch $trial
  }
}
puts [format "spares: grid pitch %.2f um" $pitch]

# GROUPS
# Every group is locked, as the tap cells are (FIXED in the DEF). Its logic
# has no connection that would hold it near the logic that it serves, so the
# incremental placement and the legalizers of the later stages would move it
# off its grid place, and a metal revision needs it exactly where the base
# revision put it. The logic spares and the tie nets are dont_touch, so
# that no repair sizes, buffers or removes them. The flops are not, because
# a dont_touch flop stops the tree builder.
set scan_enable [[$block findBTerm scan_en] getNet]
$scan_enable setDoNotTouch 0
array set clock_of $spare_region_clocks
array set count {}
array set flops_on {}
set spare_area 0.0
set plan {}
foreach group [plan_groups $pitch] {
  lassign $group label x y
  take_span $y $x [expr {$x + $group_width}]
  if {![info exists count($label)]} {
    set count($label) 0
  }
  set name ${spare_prefix}_${label}_$count($label)
  incr count($label)

  set region [regsub {\d+$} $label {}]
  set clock_port [expr {[info exists clock_of($region)] ? $clock_of($region) : $spare_clock}]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set tie_net [odb::dbNet_create $block ${name}_low]
  lappend plan [format "%s\t%s\t%s\t%.3f\t%.3f" $name $label $clock_port [um $x] [um $y]]
  foreach {type master_name} $spare_group {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${name}_$type]
    $inst setOrient $row_orient($y)
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    incr x [$master getWidth]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {$type eq "tielo"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $tie_net
        }
      }
    } elseif {[$master findMTerm SI] ne "NULL"} {
      [$inst findITerm D] connect $tie_net
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm CLK] connect $clock_net
      incr flops_on($clock_port)
      continue
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
    }
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
}
$scan_enable setDoNotTouch 1
global_connect

# PLAN
# The floorplan check holds the layout to this list of groups.
set plan_file [open $build/spares.tsv w]
puts $plan_file "# Written by flow/spares.tcl: the grid pitch in um, then each spare group with its region, the clock"
puts $plan_file "# of its flops, and its lower left corner in um."
puts $plan_file [format "pitch\t%.2f" $pitch]
puts $plan_file "group\tregion\tclock\tx\ty"
puts $plan_file [join $plan \n]
close $plan_file

# SUMMARY
set groups [tcl::mathop::+ {*}[lmap label [array names count] {set count($label)}]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "spares: %d groups of %d cells, %.1f um2, %.2f%% of the standard-cell area" \
  $groups [expr {[llength $spare_group] / 2}] $spare_area [expr {100 * $spare_area / $cell_area}]]
set filled [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "spares: cells and macros fill %.2f%% of the core without them, %.2f%% with them" \
  $filled [expr {$filled + 100 * $spare_area / $core_area}]]
foreach label [lsort -dictionary [array names count]] {
  puts "spares: region $label, $count($label) groups"
}
foreach clock_port [lsort [array names flops_on]] {
  puts "spares: $flops_on($clock_port) spare flops on $clock_port"
}

save_stage 5_2_global
