source [file join [file dirname [info script]] common.tcl]
source [env_or ECO_SETTINGS eco/eco1/settings.tcl]

# START
# The level's released routed database before fill, and the cones of the
# changed registers from the resynthesized netlist.
read_libraries
read_db [env_or ECO_START build/flow/8_4_eco.odb]
source [env_or ECO_CONES $build/eco_cones.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set report [open $build/eco_patch.rpt w]

proc register_key {name} {
  return [lindex [split [string map {\\ {}} $name] \$] 0]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Nets that repairs may not touch, the scan-enable tree among them, still
# take the patch's pins.
proc attach {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc detach {iterm} {
  set net [$iterm getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $kept
  return $net
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Every instance by its name without the synthesis suffix
set by_key [dict create]
foreach inst [$block getInsts] {
  dict set by_key [register_key [$inst getName]] $inst
}

# Every cell's master and place, and every routed net's pins, before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

global_route -start_incremental

# ADDED FLOPS
# Each added flop is built as the scan twin of its synthesized master, on the
# clock tree net and scan enable net of the changed flop nearest to the
# cones' ports, and is stitched into the hclk chain below.
array set twin $scan_flop_map
set anchor_key [lindex $eco_changed_registers 0]
if {![dict exists $by_key $anchor_key]} {
  error "no instance $anchor_key in the start database"
}
set anchor [dict get $by_key $anchor_key]
set added {}
foreach entry $eco_added_registers {
  lassign $entry key name master
  if {![regexp {^([^_]+)(_.*)$} $master -> stem suffix] || ![info exists twin($stem)]} {
    error "no scan twin for $master"
  }
  # The database keeps the brackets of a synthesized register's name escaped.
  set inst [odb::dbInst_create $block [$db findMaster $twin($stem)$suffix] [string map {[ \\[ ] \\]} $name]]
  foreach pin {CLK SE} {
    attach [$inst findITerm $pin] [[$anchor findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block "${eco_prefix}_[string map {. _ [ _ ] _} $key]_qn"]
  attach [$inst findITerm QN] $net
  dict set by_key $key $inst
  lappend added $inst
  puts $report "added flop $name ([[$inst getMaster] getName]), clock net [[[$inst findITerm CLK] getNet] getName]"
}

# CONES
# Each gate of the cones becomes a new cell, each of its internal nets a new
# net. A cone input is a port, a register or a macro pin of the database;
# where buffers spread that signal, the gate takes the copy nearest to it.
set new_nets [dict create]
proc new_net {index} {
  global new_nets block eco_prefix
  if {![dict exists $new_nets $index]} {
    dict set new_nets $index [odb::dbNet_create $block "${eco_prefix}_net_$index"]
  }
  return [dict get $new_nets $index]
}

proc source_net {ref} {
  global block by_key
  lassign $ref kind name pin
  switch $kind {
    net { return [new_net $name] }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "no port $name"
      }
      return [$bterm getNet]
    }
    pin {
      if {![dict exists $by_key $name]} {
        error "no instance $name in the start database"
      }
      set iterm [[dict get $by_key $name] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "no net on $name/$pin"
      }
      return [$iterm getNet]
    }
  }
  error "unknown cone input $ref"
}

# The nets that carry the same signal through buffers only
proc buffered_copies {net} {
  set copies [list $net]
  set pending [list $net]
  while {$pending ne {}} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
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

# A port drives no logic of its own, as in the flow: a gate takes one of the
# port's buffered copies, or a new port buffer where the port has none.
proc port_copies {net} {
  global block db port_buffer eco_prefix
  set copies [lrange [buffered_copies $net] 1 end]
  if {$copies ne {}} {
    return $copies
  }
  set bterm [lindex [$net getBTerms] 0]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] ${eco_prefix}_port_buffer_$name]
  set output [odb::dbNet_create $block ${eco_prefix}_port_buffer_net_$name]
  attach [$buffer findITerm A] $net
  attach [$buffer findITerm Y] $output
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  return [list $output]
}

proc net_place {net} {
  global block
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

set gates [dict create]
foreach entry $eco_gates {
  lassign $entry index master inputs outputs
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $block $cell "${eco_prefix}_cell_$index"]
  foreach output $outputs {
    lassign $output pin net
    attach [$inst findITerm $pin] [new_net $net]
  }
  dict set gates $index [list $inst $inputs]
}

# PLACES
# A new cell starts at the middle of the cells and ports that it connects to
# outside the patch, and then of its new neighbours, before legalization.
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

set places [dict create]
set endpoint_of [dict create]
foreach entry $eco_endpoints {
  lassign $entry key pin ref
  if {[lindex $ref 0] eq "net"} {
    dict lappend endpoint_of [lindex $ref 1] $key
  }
}
for {set round 0} {$round < 4} {incr round} {
  dict for {index gate} $gates {
    lassign $gate inst inputs
    set around {}
    foreach input $inputs {
      set ref [lindex $input 1]
      if {[lindex $ref 0] eq "net"} {
        set driver [driver_of [new_net [lindex $ref 1]]]
        if {$driver ne "NULL" && [dict exists $places [[$driver getInst] getName]]} {
          lappend around [dict get $places [[$driver getInst] getName]]
        }
      } else {
        lappend around [net_place [source_net $ref]]
      }
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal]} {
        continue
      }
      set net [$output getNet]
      set index_of_net [lindex [split [$net getName] _] end]
      if {[dict exists $endpoint_of $index_of_net]} {
        foreach key [dict get $endpoint_of $index_of_net] {
          set target [dict get $by_key $key]
          if {[lsearch -exact $added $target] < 0} {
            lappend around [centre_of $target]
          }
        }
      }
    }
    set place [middle $around]
    if {$place ne {}} {
      dict set places [$inst getName] $place
    }
  }
}
set anchor_place [centre_of $anchor]
foreach inst $added {
  dict set places [$inst getName] $anchor_place
}
dict for {index gate} $gates {
  set inst [lindex $gate 0]
  if {![dict exists $places [$inst getName]]} {
    dict set places [$inst getName] $anchor_place
  }
}
foreach inst [concat $added [lmap gate [dict values $gates] {lindex $gate 0}]] {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# CONNECTIONS
foreach gate [dict values $gates] {
  lassign $gate inst inputs
  set here [dict get $places [$inst getName]]
  foreach input $inputs {
    lassign $input pin ref
    set net [source_net $ref]
    if {[lindex $ref 0] ne "net"} {
      set copies [buffered_copies $net]
      if {[lindex $ref 0] eq "port"} {
        set copies [port_copies $net]
      }
      set best $net
      set best_distance inf
      foreach copy $copies {
        set place [net_place $copy]
        if {$place ne {} && [distance $place $here] < $best_distance} {
          set best $copy
          set best_distance [distance $place $here]
        }
      }
      set net $best
    }
    attach [$inst findITerm $pin] $net
  }
}

# Each changed register's input leaves its old cone for the new one.
set old_nets {}
foreach entry $eco_endpoints {
  lassign $entry key pin ref
  set iterm [[dict get $by_key $key] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [detach $iterm]
  }
  attach $iterm [source_net $ref]
}

# DEAD GATES
# A cell that drives nothing any more goes, then the cells that fed only it.
set removed {}
set pending $old_nets
while {$pending ne {}} {
  set pending [lassign $pending net]
  if {[catch {$net getName}]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [llength [lsearch -all [lmap iterm [$inst getITerms] {
      expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"}}] 1]] > 1} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [list [$inst getName] [$master getName]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend pending {*}$inputs
}
foreach entry $removed {
  puts $report "removed [lindex $entry 0] ([lindex $entry 1])"
}

# SCAN
# The added flops join the hclk chain right after the chain's flop nearest
# to them, each QN driving the next SI as elsewhere in the chain.
set chains [open [env_or ECO_CHAINS_IN build/flow/scan_chains.txt]]
set chain_text [read $chains]
close $chains
set chain_lines [split [string trimright $chain_text \n] \n]
set in_chain 0
set members {}
foreach line $chain_lines {
  if {[regexp {^chain (\d+) } $line -> number]} {
    set in_chain [expr {$number == $scan_ahb_chain}]
    continue
  }
  if {$in_chain && [string trim $line] ne ""} {
    lappend members [string trim $line]
  }
}
if {$members eq {}} {
  error "no flops in chain $scan_ahb_chain"
}
set nearest {}
set nearest_distance inf
foreach name $members {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "chain flop $name not in the database"
  }
  set d [distance [centre_of $inst] $anchor_place]
  if {$d < $nearest_distance} {
    set nearest $inst
    set nearest_distance $d
  }
}
set previous $nearest
foreach inst $added {
  # The next stage's SI, through any hold buffers on the way
  set scan_net [[$previous findITerm QN] getNet]
  set next_si {}
  foreach iterm [$scan_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next_si $iterm
    }
  }
  set hop $scan_net
  while {$next_si eq {}} {
    set buffer {}
    foreach iterm [$hop getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([string match HB* [$master getName]] || [string match BUF* [$master getName]])} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq {}} {
      break
    }
    set hop [[$buffer findITerm Y] getNet]
    foreach iterm [$hop getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next_si $iterm
      }
    }
  }
  if {$next_si ne {}} {
    set hop_net [detach $next_si]
    attach [$inst findITerm SI] $hop_net
    attach $next_si [[$inst findITerm QN] getNet]
  } else {
    # The chain's last flop drives scan_out, through its own net.
    attach [$inst findITerm SI] $scan_net
    foreach bterm [$scan_net getBTerms] {
      $bterm disconnect
      $bterm connect [[$inst findITerm QN] getNet]
    }
  }
  puts $report "[$inst getName] stitched after [$previous getName]"
  set previous $inst
}

set chains [open $build/scan_chains.txt w]
puts $chains "# Written by flow/eco_patch.tcl from [env_or ECO_CHAINS_IN build/flow/scan_chains.txt], with the ECO's flops."
set in_chain 0
foreach line $chain_lines {
  if {[string match "#*" $line]} {
    continue
  }
  if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> number first last clock count]} {
    set in_chain [expr {$number == $scan_ahb_chain}]
    if {$in_chain} {
      set line "chain $number $first $last $clock [expr {$count + [llength $added]}]"
    }
    puts $chains $line
    continue
  }
  puts $chains $line
  if {$in_chain} {
    set stage [string trim $line]
    if {$stage eq [string map {\\ {}} [$nearest getName]]} {
      foreach inst $added {
        puts $chains "  [string map {\\ {}} [$inst getName]]"
      }
    }
  }
}
close $chains

# LEGALIZE
# Only the new cells may move; every other cell is locked around the placer.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
# Every net that is new or whose pins changed loses its wires and is routed
# again.
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
set added_cells [expr {[llength [$block getInsts]] - [dict size $before] + [llength $removed]}]
puts $report "cells added: $added_cells ([llength $added] flops); cells removed: [llength $removed]; nets routed again: $touched"
global_route -end_incremental
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/eco_patch_drc.rpt -verbose 1
set markers [open $build/eco_patch_drc.rpt]
puts $report "router violations: [regexp -all -line {^violation type} [read $markers]]"
close $markers
close $report
save_stage eco_patch
