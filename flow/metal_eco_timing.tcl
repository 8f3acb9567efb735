source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/metal_eco_common.tcl
source [env_or ECO_SETTINGS eco/a1/settings.tcl]

# START
# The patched database on its own extraction. With METAL_ECO_READ_ONLY the
# session only reads the new paths, as the record does on the final layout.
set from [env_or METAL_ECO_FROM metal_eco_patch]
set read_only [env_or METAL_ECO_READ_ONLY 0]
set report_name [env_or METAL_ECO_REPORT metal_eco_timing]
open_corner_stage $from
set block [ord::get_db_block]
set record [open $build/$report_name.rpt w]

proc read_stage_mode {mode} {
  global build corner_libraries from
  foreach corner [dict keys $corner_libraries] {
    read_spef -corner $corner $build/$from.spef
  }
  read_mode $mode
  foreach corner [dict keys $corner_libraries] {
    read_spef -corner $corner $build/$from.spef
  }
}

# NEW PATHS
# Every path through an output of a spare cell that the revision uses, and
# every path into a used spare flop.
read_spares
set through {}
set used {}
dict for {master cells} $spares {
  foreach inst $cells {
    if {[is_free $inst] || [regexp {^TIELO} $master]} {
      continue
    }
    lappend used $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend through [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}
if {$through eq {}} {
  error "no used spare cell in $from"
}
puts $record "used spares: [llength $used] ([join [lsort [lmap inst $used {$inst getName}]] {, }])"

# The worst path to each endpoint of the new paths, as {endpoint slack pin
# path}, worst first
proc new_paths {delay corner} {
  global through
  set found [dict create]
  foreach path [find_timing_paths -through $through -path_delay $delay -corner $corner \
      -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set name [get_full_name [$path pin]]
    set slack [expr {[$path slack] * 1e12}]
    if {![dict exists $found $name] || [lindex [dict get $found $name] 1] > $slack} {
      dict set found $name [list $name $slack [$path pin] [$path path]]
    }
  }
  return [lsort -real -index 1 [dict values $found]]
}

# The nets of the revision: every net on a pin of a used spare cell
set new_nets [dict create]
foreach inst $used {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] && ![regexp {_low$} [[$iterm getNet] getName]]} {
      dict set new_nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}

# The nets of the revision that break a slew or capacitance limit
proc limit_nets {mode} {
  global build report_name new_nets record
  set file $build/${report_name}_limits_$mode.rpt
  report_check_types -max_slew -max_capacitance -violators > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set nets [dict create]
  set outside 0
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $text] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $new_nets [$net getName]]} {
      dict set nets [$net getName] $net
    } else {
      incr outside
    }
  }
  puts $record "  $mode: [dict size $nets] nets of the revision over a slew or capacitance limit\
    ([join [lsort [dict keys $nets]] {, }]); $outside pins over a limit elsewhere"
  return [dict values $nets]
}

proc read_new_paths {label} {
  global record metal_eco_setup_target metal_eco_hold_target
  set misses {}
  foreach mode {func shift} {
    read_stage_mode $mode
    set setup [new_paths max slow]
    set hold [new_paths min fast]
    puts $record [format "%s, %s: %d endpoints; setup at SS worst %s; hold at FF worst %s" $label $mode \
      [llength $setup] [worst_text $setup] [worst_text $hold]]
    foreach entry $setup {
      lassign $entry name slack pin path
      puts $record [format "  %s setup SS %s %.1f ps" $mode $name $slack]
      if {$slack < $metal_eco_setup_target} {
        lappend misses [list setup $mode $name $slack [sta::sta_to_db_pin $pin] [path_nets $path]]
      }
    }
    foreach entry $hold {
      lassign $entry name slack pin path
      puts $record [format "  %s hold FF %s %.1f ps" $mode $name $slack]
      if {$slack < $metal_eco_hold_target} {
        lappend misses [list hold $mode $name $slack [sta::sta_to_db_pin $pin] {}]
      }
    }
    foreach net [limit_nets $mode] {
      lappend misses [list limit $mode [$net getName] 0 NULL [list $net]]
    }
  }
  return $misses
}

# The nets of the revision along a path
proc path_nets {path} {
  global new_nets
  set nets {}
  foreach pin [$path pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[dict exists $new_nets [$net getName]] && $net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

proc worst_text {entries} {
  if {$entries eq {}} {
    return "none"
  }
  lassign [lindex $entries 0] name slack
  return [format "%.1f ps at %s" $slack $name]
}

set misses [read_new_paths "new paths"]
foreach miss $misses {
  lassign $miss check mode name slack
  puts $record [format "miss: %s %s %s%s" $check $mode [plain $name] [expr {$check eq "limit" ? "" : [format " %.1f ps" $slack]}]]
}
if {$read_only} {
  close $record
  exit
}

# REPAIR WITH SPARES
# A long net of the revision that breaks a limit, or that a setup miss runs
# along, hands its far loads to the nearest free spare buffer to them. A
# hold miss takes the nearest free spare delay cell in front of its pin. A
# miss that no spare within reach serves stays open.
set cells_before [cell_snapshot]
set pins_before [pin_snapshot]
set repaired 0
set buffered [dict create]

# A spare buffer in front of some loads of a net, nearest to a place
proc buffer_loads {net loads place reason} {
  global block metal_eco_prefix metal_eco_reach spare_group record repaired
  set master [dict get $spare_group buf]
  set spare [take_spare $master $place "" $metal_eco_reach]
  if {$spare eq {}} {
    puts $record "open: $reason on [plain [$net getName]]; no free $master within $metal_eco_reach um"
    return {}
  }
  set output [odb::dbNet_create $block ${metal_eco_prefix}_buffer_$repaired]
  attach [$spare findITerm Y] $output
  puts $record "connection [$spare getName]/Y: none -> [$output getName]"
  move_pin [$spare findITerm A] $net
  foreach iterm $loads {
    move_pin $iterm $output
  }
  lassign [centre_of $spare] x y
  puts $record [format "spare %s (%s) at (%.3f, %.3f) for %s on %s, driving %d loads" [$spare getName] \
    $master [um $x] [um $y] $reason [plain [$net getName]] [llength $loads]]
  incr repaired
  return $spare
}

proc loads_beyond {net from limit} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [distance [centre_of [$iterm getInst]] $from] > $limit} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A long net hands the loads farther from its driver than half the farthest
# one to spare buffers among them, one for those west of the driver and one
# for those east of it, since a single weak spare buffer between loads on
# both sides would drive the whole width of the block. Where a buffer
# still lies beyond the reach, a spare buffer beside the driver takes every
# load past half the reach, so that neither the driver nor a buffer drives
# the whole length.
proc split_long_net {net reason} {
  global buffered metal_eco_reach
  set driver [driver_of $net]
  if {$driver eq "NULL" || [dict exists $buffered [$net getName]]} {
    return 0
  }
  dict set buffered [$net getName] 1
  set from [centre_of [$driver getInst]]
  set farthest 0
  foreach iterm [loads_beyond $net $from -1] {
    set farthest [expr {max($farthest, [distance [centre_of [$iterm getInst]] $from])}]
  }
  set west {}
  set east {}
  foreach iterm [loads_beyond $net $from [expr {$farthest / 2}]] {
    if {[lindex [centre_of [$iterm getInst]] 0] < [lindex $from 0]} {
      lappend west $iterm
    } else {
      lappend east $iterm
    }
  }
  set reach [dbu $metal_eco_reach]
  set spares {}
  foreach far [list $west $east] {
    if {$far eq {}} {
      continue
    }
    set spare [buffer_loads $net $far [middle [lmap iterm $far {centre_of [$iterm getInst]}]] $reason]
    if {$spare ne {}} {
      lappend spares $spare
    }
  }
  if {$spares eq {}} {
    return 0
  }
  if {[lsearch -exact [lmap spare $spares {expr {[distance [centre_of $spare] $from] > $reach}}] 1] >= 0} {
    set near [loads_beyond $net $from [expr {$reach / 2}]]
    if {$near ne {}} {
      buffer_loads $net $near $from "$reason, beside the driver"
    }
  }
  return 1
}

if {$misses eq {}} {
  puts $record "every new path meets its target: the routed database is kept as it is"
} else {
  global_route -start_incremental
  foreach miss [lsearch -all -inline -index 0 $misses limit] {
    lassign $miss check mode name slack iterm nets
    split_long_net [lindex $nets 0] "a slew or capacitance limit in $mode"
  }
  foreach miss [lsearch -all -inline -index 0 $misses setup] {
    lassign $miss check mode name slack iterm nets
    if {[lsearch -exact [lmap net $nets {dict exists $buffered [$net getName]}] 1] >= 0} {
      continue
    }
    set done 0
    foreach net $nets {
      if {[split_long_net $net [format "setup %.1f ps at %s" $slack $name]]} {
        set done 1
        break
      }
    }
    if {!$done} {
      puts $record [format "open: setup %s at %s, %.1f ps; no net of the revision on its path takes a spare buffer" $mode $name $slack]
    }
  }
  set served [dict create]
  foreach miss [lsearch -all -inline -index 0 $misses hold] {
    lassign $miss check mode name slack iterm nets
    if {[dict exists $served $name]} {
      continue
    }
    dict set served $name 1
    set master [dict get $spare_group delay]
    set spare [take_spare $master [centre_of [$iterm getInst]] "" $metal_eco_reach]
    if {$spare eq {}} {
      puts $record [format "open: hold %s at %s, %.1f ps; no free %s within %.0f um" $mode $name $slack $master $metal_eco_reach]
      continue
    }
    set net [$iterm getNet]
    set output [odb::dbNet_create $block ${metal_eco_prefix}_delay_$repaired]
    attach [$spare findITerm Y] $output
    puts $record "connection [$spare getName]/Y: none -> [$output getName]"
    move_pin [$spare findITerm A] $net
    move_pin $iterm $output
    lassign [centre_of $spare] x y
    puts $record [format "spare %s (%s) at (%.3f, %.3f) for hold %s at %s, %.1f ps" [$spare getName] $master \
      [um $x] [um $y] $mode $name $slack]
    incr repaired
  }
  check_cells $cells_before
  if {$repaired} {
    route_changed $pins_before $report_name
  } else {
    puts $record "no spare served a miss: the routed database is kept as it is"
  }
}
check_cells $cells_before
close $record

# VIEWS
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $physical_cells $build/final.v
