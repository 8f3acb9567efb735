source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

set view [env_or VIEWS_VIEW timing]
set corner [env_or VIEWS_CORNER slow]
set mode [env_or VIEWS_MODE func]
set views [env_or VIEWS_DIR build/views]
set_thread_count [env_or VIEWS_THREADS 4]
file mkdir $views $views/power

# CORNERS
# Every view but the mode SDC loads its own corner alone, so that no view
# mixes the delays of two corners. The kit's typical libraries carry the
# same dates as the slow and fast ones.
dict set corner_libraries typical TT
if {$view eq "sdc"} {
  set loaded {slow fast}
} else {
  set loaded [list $corner]
}
set all_corners $corner_libraries
set corner_libraries {}
foreach name $loaded {
  if {![dict exists $all_corners $name]} {
    error "unknown corner $name, expected one of [dict keys $all_corners]"
  }
  dict set corner_libraries $name [dict get $all_corners $name]
}
open_corner_stage final

# RELEASED VIEW HEADER
# The writers' own leading comments are replaced by one header, so that a
# released view compares equal whichever build wrote it.
proc stamp_view {path} {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  while {[llength $lines] && [regexp {^\s*(#|/\*.*\*/\s*$)} [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  set text "[file tail $path]: written by make views (flow/views.tcl) from the routed layout; do not edit."
  if {[file extension $path] eq ".lib"} {
    set header "/* $text */"
  } else {
    set header "# $text"
  }
  set handle [open $path w]
  puts -nonewline $handle [join [linsert $lines 0 $header] \n]
  close $handle
}

switch -- $view {
  timing {
    # PARASITICS
    # The final layout's extraction, whose single model every corner takes
    file copy -force $build/final.spef $views/${top}_$corner.spef
    read_spef -corner $corner $views/${top}_$corner.spef

    # TIMING MODEL
    # The views SDC has no driving cells, which would add the slow library's
    # port buffers to every arc of the model.
    set sdc [env_or VIEWS_SDC $views/$top.sdc]
    read_mode func
    read_spef -corner $corner $views/${top}_$corner.spef
    report_worst_slack -max
    report_worst_slack -min
    write_timing_model -corner $corner -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
    stamp_view $views/${top}_$corner.lib
  }
  latency {
    # CLOCK LATENCY AT THE PORTS
    # The hand-off SDC counts port budgets from one register's clock pin for
    # each clock. With VIEWS_REFERENCE set to pin, the same budgets count from
    # the clock ports at zero latency, as a neighbour balanced to the clock
    # pins would see them.
    set reference [env_or VIEWS_REFERENCE register]
    read_spef -corner $corner $views/${top}_$corner.spef
    set handle [open $views/${top}_func.sdc]
    set text [read $handle]
    close $handle
    set pattern {-reference_pin \[get_pins \{([^\}]+)\}\] }
    set references {}
    foreach {match pin} [regexp -all -inline -- $pattern $text] {
      lappend references $pin
    }
    set references [lsort -unique $references]
    if {$reference eq "pin"} {
      regsub -all -- $pattern $text {} text
      set sdc $views/port_reference/func_pin.sdc
      file mkdir [file dirname $sdc]
      set handle [open $sdc w]
      puts -nonewline $handle $text
      close $handle
    } else {
      set sdc $views/${top}_func.sdc
    }
    read_sdc $sdc
    source $platform/setRC.tcl
    source /opt/signoff/sdc.tcl
    set ::clock_tree_built 1

    if {$reference eq "register"} {
      set out [open $views/${top}_${corner}_latency.csv w]
      puts $out "clock,reference_pin,reference_ps,mean_ps"
      foreach pin $references {
        with_output_to_variable arrival [list report_arrival $pin]
        if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> clock early late]} {
          error "no rising clock arrival at $pin: $arrival"
        }
        puts $out [format "%s,%s,%.2f,%.2f" $clock $pin [expr {($early + $late) / 2}] [mean_clock_arrival $clock]]
      }
      close $out
    }

    # Worst slack of each side's ports, setup at outputs and hold at inputs
    set handle [open $views/${top}_pins.csv]
    set groups {}
    set columns {}
    while {[gets $handle line] >= 0} {
      if {[string match "#*" $line]} {
        continue
      }
      if {$columns eq ""} {
        set columns $line
        continue
      }
      lassign [split $line ,] name direction side
      dict lappend groups "$side $direction" $name
    }
    close $handle
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    file mkdir $views/port_reference
    set out [open $views/port_reference/${corner}_$reference.csv w]
    puts $out "side,direction,ports,worst_port,slack_ps"
    dict for {group names} $groups {
      lassign $group side direction
      set property [expr {$direction eq "output" ? "slack_max" : "slack_min"}]
      set worst ""
      set counted 0
      foreach name $names {
        if {$name in $clock_ports} {
          continue
        }
        set slack [get_property [get_ports $name] $property]
        if {$slack eq "" || abs($slack) > 1e6} {
          continue
        }
        incr counted
        if {$worst eq "" || $slack < [lindex $worst 1]} {
          set worst [list $name $slack]
        }
      }
      if {$worst ne ""} {
        puts $out [format "%s,%s,%d,%s,%.1f" $side $direction $counted {*}$worst]
      }
    }
    close $out
  }
  abstract {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    stamp_view $views/$top.lef
  }
  netlist {
    write_verilog -remove_cells $physical_cells $views/$top.v
  }
  sdc {
    foreach name $loaded {
      read_spef -corner $name $views/${top}_$name.spef
    }
    read_mode $mode
    write_sdc $views/${top}_$mode.sdc

    # write_sdc ties each driving cell to the slow library by name. The name
    # is dropped so that the file reads at any corner, as the source does.
    set handle [open $views/${top}_$mode.sdc]
    set text [read $handle]
    close $handle
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
    set handle [open $views/${top}_$mode.sdc w]
    puts -nonewline $handle $text
    close $handle
    stamp_view $views/${top}_$mode.sdc
  }
  pins {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set rows {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set bpins [$bterm getBPins]
      if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
        error "[$bterm getName] has [llength $bpins] pins, expected one shape"
      }
      set box [lindex [[lindex $bpins 0] getBoxes] 0]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]

      # Side from the die edge that the shape touches
      if {[$box yMax] == [$die yMax]} {
        set side north
        set along $x
        set width [$box getDX]
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
        set along $y
        set width [$box getDY]
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
        set along $x
        set width [$box getDX]
      } elseif {[$box xMin] == [$die xMin]} {
        set side west
        set along $y
        set width [$box getDY]
      } else {
        error "[$bterm getName] touches no die edge"
      }
      set direction [string tolower [$bterm getIoType]]
      set layer [[$box getTechLayer] getName]
      set line [format "%s,%s,%s,%s,%.3f,%.3f,%.3f" [$bterm getName] $direction $side $layer \
        [um $x] [um $y] [um $width]]
      lappend rows [list [lsearch {north east south west} $side] $along $line]
    }

    # North, east, south, west, each from its low end
    set out [open $views/${top}_pins.csv w]
    puts $out "name,direction,side,layer,x_um,y_um,width_um"
    foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
      puts $out [lindex $row 2]
    }
    close $out
    stamp_view $views/${top}_pins.csv
  }
  power {
    # POWER OF A MODE, AN ESTIMATE
    # Every net but the clocks switches with one activity, in toggles per
    # cycle of the mode's clk. The clocks pass every clock gate, and the
    # macros take their Liberty power only.
    set activity [env_or VIEWS_ACTIVITY 0.5]
    read_spef -corner $corner $build/final.spef
    read_mode $mode
    read_spef -corner $corner $build/final.spef
    set_power_activity -global -activity $activity -duty 0.5
    set_power_activity -input -activity $activity -duty 0.5
    with_output_to_variable report [list report_power -corner $corner -digits 4]
    set out [open $views/power/${mode}_$activity.rpt w]
    puts $out "mode $mode, corner $corner, activity $activity"
    puts $out $report
    close $out
  }
  default {
    error "unknown view $view, expected timing, latency, abstract, netlist, sdc, pins or power"
  }
}
