source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/clock.tcl
source $flow_dir/clock_lp.tcl
source $flow_dir/repair_lp.tcl

# Routed, functional mode with the scan enable at 0: the delay cells between
# the input ports and their registers, sized to the fast corner's hold need.
# The hold repair after the tree pads on estimated wires and clocks, and on
# the routed layout some port registers hold 15 to 20 ps more than the
# target at FF, while each of those picoseconds costs about two at SS.
set routed 1
set from [env_or PADS_FROM 8_3_limits]
set to [env_or PADS_TO 8_3_pads]
open_repair_stage $from func
set out [open $build/$to.rpt w]
puts $out "routed, func: [corner_slacks]"

proc pin_name {pin} {
  return [get_full_name $pin]
}

proc hold_slack {pin} {
  set paths [find_timing_paths -path_delay min -corner fast -to $pin]
  return [expr {$paths eq {} ? 1e9 : [[lindex $paths 0] slack] * 1e12}]
}

proc setup_slack {pin} {
  set paths [find_timing_paths -path_delay max -corner slow -to $pin]
  return [expr {$paths eq {} ? 1e9 : [[lindex $paths 0] slack] * 1e12}]
}

# PORT CHAINS
# From each data input of the core clock, through buffers and delay cells
# of one load each, to the register input at the end. Each chain lists its
# delay cells, the one nearest the register first.
proc port_chains {} {
  global hold_cells
  set chains {}
  set skipped {clk hclk rst_n hresetn scan_en}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $skipped || [string match scan_in* $name]} {
      continue
    }
    set net [get_nets -of_objects $port]
    set cells {}
    while {1} {
      set loads [get_pins -of_objects $net -filter "direction == input"]
      if {[llength $loads] != 1} {
        break
      }
      set load [lindex $loads 0]
      set cell [get_cells -of_objects $load]
      set master [get_full_name [get_lib_cells -of_objects $cell]]
      if {![regexp {^(BUF|HB)} [file tail $master]]} {
        # Only a register or a macro ends a chain whose hold can be read.
        if {$cells ne {} && [regexp {^(DFF|SDF|fake)} [file tail $master]]} {
          lappend chains [list $name [pin_name $load] [lreverse $cells]]
        }
        break
      }
      # The buffer next to the pin stays, as placement put it there.
      set cell_name [get_full_name $cell]
      if {![regexp {^(input|port_buffer)} $cell_name]
          && ([file tail $master] in $hold_cells || [string match hold* $cell_name])} {
        lappend cells $cell_name
      }
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
  return $chains
}

proc chain_figures {chains} {
  set setup 1e9
  set hold 1e9
  set count 0
  foreach chain $chains {
    lassign $chain port endpoint cells
    set pin [get_pins $endpoint]
    set setup [expr {min($setup, [setup_slack $pin])}]
    set hold [expr {min($hold, [hold_slack $pin])}]
    incr count [llength $cells]
  }
  return [list $setup $hold $count]
}

# Takes a delay cell out of its chain, joining its loads to its input net.
proc remove_pad {name} {
  set cell [get_cells $name]
  set in [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  set out [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  set loads [get_pins -of_objects $out -filter "direction == input"]
  set master [get_full_name [get_lib_cells -of_objects $cell]]
  set location [[[ord::get_db_block] findInst $name] getLocation]
  foreach load $loads {
    disconnect_pin $out $load
  }
  delete_instance $cell
  delete_net $out
  foreach load $loads {
    connect_pin $in $load
  }
  return [list $master $location [lmap load $loads {get_full_name $load}]]
}

proc restore_pad {name removed} {
  lassign $removed master location loads
  insert_buffer -buffer_cell [file tail $master] -load_pins $loads -buffer_name $name -net_name ${name}_net
  set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $loads 0]]] \
    -filter "direction == output"]]
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return [get_full_name $cell]
}

# CLOCK
# Two readings of the routed tree bind at 625 ps. A port register may lie at
# most 5% of the period from the register mean, and the registers of a few
# leaf nets came out up to 35 ps late at SS. A clock gate far from its tree
# net's driver sees up to 73 ps of slew at SS there, over 60 ps at TT. The
# driver of each such net takes the next size up, kept only where the
# net's latest register comes earlier or its slew falls.
proc clock_sinks {net} {
  set driver [[$net getFirstOutput] getInst]
  return [lmap iterm [$net getITerms] {expr {[$iterm getInst] eq $driver ? [continue] : $iterm}}]
}

proc register_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend pins [$inst findITerm CLK]
    }
  }
  return $pins
}

# The trunk and the taps keep their sizes, which the tap balance chose.
proc upsize_driver {net sizes measure} {
  set driver [[$net getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  set index [lsearch $sizes $master]
  if {[$driver isDoNotTouch] || $index < 0 || $index == [llength $sizes] - 1} {
    return 0
  }
  set before [{*}$measure $net]
  replace_cell [get_cells [$driver getName]] [lindex $sizes [expr {$index + 1}]]
  if {[{*}$measure $net] < $before - 0.2} {
    return 1
  }
  replace_cell [get_cells [$driver getName]] $master
  return 0
}

proc latest_register {net} {
  return [tcl::mathfunc::max 0 {*}[lmap iterm [clock_sinks $net] {arrival $iterm}]]
}

proc gate_slew {net} {
  return [tcl::mathfunc::max 0 {*}[lmap iterm [clock_sinks $net] {slew $iterm}]]
}

set before [snapshot]
global_route -start_incremental
set clock_pins [register_clock_pins]
set mean [expr {[::tcl::mathop::+ {*}[lmap iterm $clock_pins {arrival $iterm}]] / double([llength $clock_pins])}]
set late_nets [dict create]
foreach iterm $clock_pins {
  if {[arrival $iterm] > $mean + $pad_clock_late} {
    dict set late_nets [[$iterm getNet] getName] 1
  }
}
set slow_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm CLK]
    if {[slew $iterm] > $clock_slew_max_routed} {
      dict set slow_nets [[$iterm getNet] getName] 1
    }
  }
}
set upsized 0
foreach name [dict keys $late_nets] {
  incr upsized [upsize_driver [[ord::get_db_block] findNet $name] $pad_clock_sizes latest_register]
}
foreach name [dict keys $slow_nets] {
  incr upsized [upsize_driver [[ord::get_db_block] findNet $name] $pad_clock_sizes gate_slew]
}
set latest [tcl::mathfunc::max {*}[lmap iterm $clock_pins {arrival $iterm}]]
puts $out [format "clock: register mean %.1f ps at SS; %d leaf nets with a register over %.0f ps after it, %d gate inputs over %.0f ps of slew; %d drivers upsized; latest register %+.1f ps from the mean" \
  $mean [dict size $late_nets] $pad_clock_late [dict size $slow_nets] $clock_slew_max_routed $upsized [expr {$latest - $mean}]]

# TRIM
# On a chain whose register is short of setup, each delay cell, nearest the
# register first, is taken out or made smaller where the register's hold at
# FF stays at the floor or above. The nets that lose their wires are read on
# estimates, which put hold up to 7 ps above the extraction of the routed
# result, so the next stage repairs hold on that extraction.
set chains [port_chains]
lassign [chain_figures $chains] setup_before hold_before count_before
puts $out [format "port chains: %d with delay cells, %d cells; worst setup %.1f ps at SS, worst hold %.1f ps at FF" \
  [llength $chains] $count_before $setup_before $hold_before]
set floor [expr {$lp_hold_target + $pad_hold_guard}]
set removed_count 0
set resized_count 0
foreach chain $chains {
  lassign $chain port endpoint cells
  set pin [get_pins $endpoint]
  if {[hold_slack $pin] > 1e8} {
    puts $out "no hold path read at $endpoint: its chain is left as it is"
    continue
  }
  if {[setup_slack $pin] >= $pad_setup_bound} {
    continue
  }
  foreach name $cells {
    if {[hold_slack $pin] < $floor + 1.0} {
      break
    }
    set removed [remove_pad $name]
    if {[hold_slack $pin] >= $floor} {
      incr removed_count
      continue
    }
    set name [restore_pad $name $removed]
    set cell [get_cells $name]
    set master [file tail [get_full_name [get_lib_cells -of_objects $cell]]]
    foreach smaller [lrange $hold_cells 0 [expr {[lsearch $hold_cells $master] - 1}]] {
      replace_cell $cell $smaller
      if {[hold_slack $pin] >= $floor} {
        incr resized_count
        set master {}
        break
      }
    }
    if {$master ne {}} {
      replace_cell $cell $master
    }
  }
}
lassign [chain_figures [port_chains]] setup_after hold_after count_after
puts $out [format "%d delay cells taken out and %d made smaller; %d left; worst setup %.1f ps at SS, worst hold %.1f ps at FF, before routing" \
  $removed_count $resized_count $count_after $setup_after $hold_after]
legalize_changed $before
route_changed $before $to $out
close $out
save_stage $to
