source [file join [file dirname [info script]] common.tcl]

open_stage 5_1_scan
read_constraints

# LANE FENCES
# A level may hold some registers of each lane in a fence along the bottom of
# the lane's north slice, between its log column's edges and just above the
# log field. The rest of the band stays open to other cells, since the
# placer keeps every cell that is not a member out of a fence.
set block [ord::get_db_block]
if {$lane_fence_registers ne {}} {
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {fakeram_256x64 fakeram7_256x32}} {
      continue
    }
    regexp {g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane
    set box [$inst getBBox]
    if {![info exists slice($lane)]} {
      set slice($lane) [list [$box xMin] [$box xMax] [$box yMax]]
    }
    lassign $slice($lane) low high top
    set slice($lane) [list [expr {min($low, [$box xMin])}] [expr {max($high, [$box xMax])}] \
      [expr {max($top, [$box yMax])}]]
  }
  set core [$block getCoreArea]
  set halo [dbu $macro_halo]
  foreach lane [lsort -integer [array names slice]] {
    lassign $slice($lane) low high top
    set region [odb::dbRegion_create $block lane_$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $low [expr {$top + $halo}] $high [expr {$top + $halo + [dbu $lane_fence_depth]}]
    set fence($lane) [odb::dbGroup_create $region lane_$lane]
  }
  set fenced 0
  foreach inst [$block getInsts] {
    if {![regexp {(^|\.)g_lane\\?\[([0-9]+)\\?\]\.u_lane\.(.*)$} [$inst getName] -> - lane rest]} {
      continue
    }
    set rest [string map {\\ {}} $rest]
    foreach pattern $lane_fence_registers {
      if {[string match $pattern $rest] && [info exists fence($lane)]} {
        $fence($lane) addInst $inst
        incr fenced
        break
      }
    }
  }
  puts "lane fences: $fenced instances in [array size fence] north slices"
}

# A first placement that the scan chains are ordered by. scan_en is left
# unbuffered here, since the next stage builds its tree by place.
[[[ord::get_db_block] findBTerm scan_en] getNet] setDoNotTouch 1
global_placement -timing_driven -density $place_density

save_stage 5_2_global
