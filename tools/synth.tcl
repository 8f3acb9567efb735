# Usage: gatesyn tools/synth.tcl -out DIR -sdc FILE [-top NAME] [-threads N] [-include DIR].. [-parameter NAME=VALUE]..
#        RTL_FILES..

# ARGUMENTS
set top rbu
set out build/synth
set sdc constraints/rbu.sdc
set threads 8
set include_dirs {}
set parameters {}
set rtl_files {}
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -top     { set argv [lassign $argv top] }
        -out     { set argv [lassign $argv out] }
        -sdc     { set argv [lassign $argv sdc] }
        -threads { set argv [lassign $argv threads] }
        -include { set argv [lassign $argv dir]; lappend include_dirs $dir }
        -parameter { set argv [lassign $argv value]; lappend parameters $value }
        default  { lappend rtl_files $word }
    }
}
if {![llength $rtl_files]} {
    error "synth.tcl: no RTL files given"
}
file mkdir $out
set_thread_count $threads

# LIBRARIES
# The first file sets the units (ps, fF), so the macros' Liberty, which is in ns and pF, comes last.
if {[info exists ::env(FLOW_HOME)] && $::env(FLOW_HOME) ne ""} {
    set platform $::env(FLOW_HOME)/platforms/asap7
} else {
    set platform /opt/orfs/flow/platforms/asap7
}
proc slow_library {pattern} {
    set found [glob -nocomplain $::platform/lib/NLDM/$pattern]
    if {[llength $found] != 1} {
        error "synth.tcl: expected one Liberty file for $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

set liberty {}
foreach vt {LVT RVT} {
    foreach family {INVBUF SIMPLE AO OA} {
        lappend liberty [slow_library asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    }
}
lappend liberty [slow_library asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
lappend liberty [slow_library asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64} {
    lappend liberty [slow_library $macro.lib]
}
read_liberty $liberty

# Barred: the platform's small cells, scan flops and clock gates (swapped in later or instantiated), flops
# without a scan twin (DFFHQx4, DFFLQx4, DFFASRHQNx1), latches and RVT flops. The RVT sequential library is read
# only for cells that the RTL instantiates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL* DFF*_ASAP7_75t_R}

# WIRES
read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
              $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
              $platform/lef/fakeram_256x64.lef \
              $platform/lef/fakeram7_256x32.lef \
              $platform/lef/fakeram7_64x256.lef \
              $platform/lef/fakeregfile_64x64.lef]
flow_source $platform/setRC.tcl

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay, so that the RTL check and the
# equivalence check pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set read_options {}
foreach dir $include_dirs {
    lappend read_options -include $dir
}
foreach value $parameters {
    lappend read_options -parameter $value
}
read_rtl -top $top {*}$read_options $rtl_files
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, so the clocks are ideal here. An estimated tree
# would credit every input and charge every output with its depth.
set_clock_latency 0 [all_clocks]

# Clock gates that the RTL instantiates stay, an always-enabled one too.
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# SYNTHESIS
file delete -force $out/stages
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/electrical.txt
report_self_check > $out/self_check.txt
write_register_record -flat $out/registers.tsv

# NETLIST
write_netlist $out/$top.v
