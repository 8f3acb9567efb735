# From the clock tree on, every stage times the slow corner for setup and the
# fast one for hold. The macros have a typical view only, which serves both.
set corner_libraries {slow SS fast FF}

proc read_corner_libraries {} {
  global platform macro_masters corner_libraries
  define_corners {*}[dict keys $corner_libraries]
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  dict for {corner code} $corner_libraries {
    foreach vt {LVT RVT SLVT} {
      foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_${date}.lib.gz
      }
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
  }
  set_dont_use $::dont_use_cells
}

proc open_corner_stage {name} {
  global build
  read_corner_libraries
  read_db $build/$name.odb
}

# Constraints of one mode once the tree is built. Reading them again moves
# the port budgets to the tree's mean arrival. With the scan enable left
# free, the functional timing also holds the shift paths, so that one hold
# repair serves both modes and no padding goes where only shift sees slack.
proc read_mode {mode {scan_enable_free 0}} {
  global clock_wire_layer
  set ::SIGNOFF_MODE $mode
  set ::SCAN_EN_FREE $scan_enable_free
  set ::clock_tree_built 1
  read_constraints
  # A reading with the enable held leaves its case on the port through a
  # later read of the constraints, and would hide the scan-enable tree's
  # slews from a free reading.
  if {$scan_enable_free} {
    unset_case_analysis [get_ports scan_en]
  }
  set_wire_rc -clock -layer $clock_wire_layer
  set_propagated_clock [all_clocks]
}

proc corner_slacks {} {
  global corner_libraries
  set parts {}
  foreach corner [dict keys $corner_libraries] {
    lappend parts [format "%s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  return [join $parts "; "]
}
