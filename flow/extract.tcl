source [file join [file dirname [info script]] common.tcl]

# Parasitics of a routed stage, read from its DEF
set stage [env_or EXTRACT_STAGE final]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
read_def $build/$stage.def

# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance, so every via would
# extract as a short. Each cut takes the platform's own figure from the
# estimate settings, which are in kOhm.
set handle [open $platform/setRC.tcl]
set settings [read $handle]
close $handle
set cuts [regexp -all -inline {set_layer_rc -via (V[0-9]+) -resistance ([0-9.Ee+-]+)} $settings]
if {[llength $cuts] == 0} {
  error "no via resistance found in $platform/setRC.tcl"
}
foreach {match layer kohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
}

# EXTRACTION
# The platform's rules hold a single model, which every corner takes.
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
