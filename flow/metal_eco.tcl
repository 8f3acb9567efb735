source [file join [file dirname [info script]] common.tcl]
source $flow_dir/metal_eco_common.tcl
source [env_or ECO_SETTINGS eco/a1/settings.tcl]

# START
# The base level's final routed database, fill included, and the patch that
# the mapping wrote from the two netlists.
read_libraries
read_db [env_or METAL_ECO_START build/rbu_a0/flow/final.odb]
source [env_or METAL_ECO_PATCH $build/metal_eco_patch.tcl]
set block [ord::get_db_block]
set record [open $build/metal_eco_patch.rpt w]

set insts [dict create]
foreach inst [$block getInsts] {
  dict set insts [plain [$inst getName]] $inst
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [plain [$net getName]] $net
}
proc base_net {name} {
  global nets
  if {![dict exists $nets $name]} {
    error "no net $name in the base database"
  }
  return [dict get $nets $name]
}
proc base_inst {name} {
  global insts
  if {![dict exists $insts $name]} {
    error "no instance $name in the base database"
  }
  return [dict get $insts $name]
}

set cells_before [cell_snapshot]
set pins_before [pin_snapshot]
read_spares
global_route -start_incremental

# PLACES
# Each gate of the patch wants the place that is shortest to the spans of
# its nets: a base net spans its pins, less the cut-in pins that leave it,
# and a patch net its driver and its loads. On each axis that is the median
# of the spans' ends, found in four rounds as the patch cells settle. A flop
# wants the place of its input, beside the registers whose logic it joins,
# and its output runs from there to its loads.
set uses [dict create]
foreach entry $patch_gates {
  lassign $entry index kind master inputs output
  foreach input $inputs {
    dict lappend uses [lindex $input 1] [list gate $index]
  }
}
foreach entry $patch_flops {
  lassign $entry index key master clock data
  dict lappend uses $data [list flop $index]
}
set leaving [dict create]
foreach entry $patch_cut_ins {
  lassign $entry name pin ref
  dict lappend uses $ref [list pin $name]
  dict set leaving [list $name $pin] 1
}

set wanted [dict create]
proc place_of {item} {
  global wanted
  lassign $item kind name
  switch $kind {
    pin { return [centre_of [base_inst $name]] }
    gate - flop {
      if {[dict exists $wanted $item]} {
        return [dict get $wanted $item]
      }
    }
  }
  return {}
}

# The places that a net joins, besides one of its own users
proc span_of {ref user} {
  global uses leaving
  if {[lindex $ref 0] in {low high}} {
    return {}
  }
  set places {}
  if {[lindex $ref 0] eq "net"} {
    set net [base_net [lindex $ref 1]]
    foreach iterm [$net getITerms] {
      if {![dict exists $leaving [list [plain [[$iterm getInst] getName]] [[$iterm getMTerm] getName]]]} {
        lappend places [centre_of [$iterm getInst]]
      }
    }
    lappend places [net_place $net]
  } elseif {[lindex $ref 0] in {gate flop}} {
    lappend places [place_of $ref]
  }
  if {[dict exists $uses $ref]} {
    foreach other [dict get $uses $ref] {
      if {$other ne $user} {
        lappend places [place_of $other]
      }
    }
  }
  return [lsearch -all -inline -not -exact $places {}]
}

proc median {values} {
  set values [lsort -integer $values]
  set count [llength $values]
  return [expr {([lindex $values [expr {($count - 1) / 2}]] + [lindex $values [expr {$count / 2}]]) / 2}]
}

for {set round 0} {$round < 4} {incr round} {
  foreach entry $patch_flops {
    lassign $entry index key master clock data
    set source [expr {[lindex $data 0] eq "net" ? [net_place [base_net [lindex $data 1]]] : [place_of $data]}]
    if {$source ne {}} {
      dict set wanted [list flop $index] $source
    }
  }
  foreach entry $patch_gates {
    lassign $entry index kind master inputs output
    set item [list gate $index]
    set ends_x {}
    set ends_y {}
    foreach span [concat [lmap input $inputs {span_of [lindex $input 1] $item}] [list [span_of $item {}]]] {
      if {$span eq {}} {
        continue
      }
      set xs [lmap place $span {lindex $place 0}]
      set ys [lmap place $span {lindex $place 1}]
      lappend ends_x [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
      lappend ends_y [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]
    }
    if {$ends_x ne {}} {
      dict set wanted $item [list [median $ends_x] [median $ends_y]]
    }
  }
}

# SPARES
# The flops first, on their own clock, then the gates, each on the nearest
# free spare of its master to the place that it wants.
set used [dict create]
foreach entry $patch_flops {
  lassign $entry index key master clock data
  set spare [take_spare $master [dict get $wanted [list flop $index]] $clock]
  if {$spare eq {}} {
    error "no free spare $master on $clock for the register $key"
  }
  dict set used [list flop $index] $spare
}
foreach entry $patch_gates {
  lassign $entry index kind master inputs output
  set spare [take_spare $master [dict get $wanted [list gate $index]]]
  if {$spare eq {}} {
    error "no free spare $master for gate $index"
  }
  dict set used [list gate $index] $spare
}
dict for {item spare} $used {
  lassign [centre_of $spare] x y
  lassign [dict get $wanted $item] want_x want_y
  puts $record [format "spare %s (%s) at (%.3f, %.3f) for %s, %.1f um from the place it wanted" \
    [$spare getName] [[$spare getMaster] getName] [um $x] [um $y] $item [um [distance [list $x $y] [list $want_x $want_y]]]]
}

# CONNECTIONS
# Each gate's output gets a net of its own; a flop keeps the net on its
# output, which runs on along its scan chain.
set outputs [dict create]
foreach entry $patch_gates {
  lassign $entry index kind master inputs output
  set net [odb::dbNet_create $block ${metal_eco_prefix}_gate_$index]
  attach [[dict get $used [list gate $index]] findITerm $output] $net
  dict set outputs [list gate $index] $net
  puts $record "connection [[dict get $used [list gate $index]] getName]/$output: none -> [$net getName]"
}
foreach entry $patch_flops {
  lassign $entry index key master clock data
  dict set outputs [list flop $index] [[[dict get $used [list flop $index]] findITerm QN] getNet]
}

set high_spares {}
proc source_net {ref near} {
  global outputs patch_tie_masters block metal_eco_prefix high_spares record
  switch [lindex $ref 0] {
    net { return [nearest_copy [base_net [lindex $ref 1]] $near] }
    gate - flop { return [dict get $outputs $ref] }
    high {
      lassign [lrange $patch_tie_masters 3 5] value master pin
      set tie [take_spare $master $near]
      if {$tie eq {}} {
        error "no free spare $master for a constant"
      }
      set net [odb::dbNet_create $block ${metal_eco_prefix}_high_[llength $high_spares]]
      attach [$tie findITerm $pin] $net
      lappend high_spares $tie
      puts $record "connection [$tie getName]/$pin: none -> [$net getName]"
      return $net
    }
  }
  error "unknown source $ref"
}

foreach entry $patch_gates {
  lassign $entry index kind master inputs output
  set spare [dict get $used [list gate $index]]
  foreach input $inputs {
    lassign $input pin ref
    if {$ref eq "low"} {
      continue
    }
    move_pin [$spare findITerm $pin] [source_net $ref [centre_of $spare]]
  }
}
foreach entry $patch_flops {
  lassign $entry index key master clock data
  set spare [dict get $used [list flop $index]]
  move_pin [$spare findITerm D] [source_net $data [centre_of $spare]]
}

# CUT-IN PINS
foreach entry $patch_cut_ins {
  lassign $entry name pin ref
  set inst [base_inst $name]
  move_pin [$inst findITerm $pin] [source_net $ref [centre_of $inst]]
}

# REVISION TIES
# The loads of a revision bit leave its ties for the nearest free spare tie
# of the other value.
set tie_index 0
foreach entry $patch_ties {
  lassign $entry ties value master pin loads
  set places [lmap load $loads {centre_of [base_inst [lindex $load 0]]}]
  set tie [take_spare $master [middle $places]]
  if {$tie eq {}} {
    error "no free spare $master for the ties $ties"
  }
  set net [odb::dbNet_create $block ${metal_eco_prefix}_tie_$tie_index]
  incr tie_index
  attach [$tie findITerm $pin] $net
  lassign [centre_of $tie] x y
  puts $record [format "spare %s (%s) at (%.3f, %.3f) for the loads of %s" [$tie getName] $master [um $x] [um $y] [join $ties ", "]]
  puts $record "connection [$tie getName]/$pin: none -> [$net getName]"
  foreach load $loads {
    lassign $load name load_pin
    move_pin [[base_inst $name] findITerm $load_pin] $net
  }
}

# FROZEN CELLS
check_cells $cells_before
puts $record "cells: [dict size $cells_before], none added, removed, moved or resized"

# ROUTE
route_changed $pins_before metal_eco_patch
check_cells $cells_before
close $record
save_stage metal_eco_patch
