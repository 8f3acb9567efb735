set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# A level other than the eight-lane block overrides some settings in a file of its own.
set level_settings [env_or FLOW_LEVEL_SETTINGS ""]
if {$level_settings ne ""} {
  source $level_settings
}

set top [env_or FLOW_TOP rbu]
set platform [env_or PLATFORM_DIR [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set build [env_or FLOW_BUILD build/flow]
set netlist [env_or FLOW_NETLIST build/synth/$top.v]
set sdc [env_or FLOW_SDC constraints/rbu.sdc]
source [env_or FLOW_OUTLINE $flow_dir/outline.tcl]
file mkdir $build

set_thread_count $threads

set macro_masters {fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64}

# LIBRARIES
proc read_libraries {} {
  global platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
  }
  set_dont_use $::dont_use_cells
}

proc open_stage {name} {
  global build
  read_libraries
  read_db $build/$name.odb
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
}

proc read_constraints {} {
  global sdc platform
  if {![file exists $sdc]} {
    error "constraints $sdc not found"
  }
  read_sdc $sdc
  source $platform/setRC.tcl
}

# Bump rows (and columns) alternate between the rails every half pitch and are
# centred on the core, each pad lying fully over it. This gives the first
# VDD row's distance from the core edge.
proc bump_offset {length} {
  global bump_pitch bump_size
  set step [expr {$bump_pitch / 2}]
  set rows [expr {int(floor(($length - $bump_size) / $step)) + 1}]
  return [expr {($length - ($rows - 1) * $step) / 2}]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
