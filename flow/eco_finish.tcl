source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

open_corner_stage [env_or ECO_FROM eco_setup]
read_mode func

# FILL
filler_placement $fill_cells
global_connect
check_placement

# VIEWS
# The database, DEF and netlist are written before extraction, which would
# drop the router's patches, and the extraction reads the DEF.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $physical_cells $build/final.v
