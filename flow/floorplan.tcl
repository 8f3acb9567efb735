source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $netlist
link_design $top

# OUTLINE
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform/openRoad/make_tracks.tcl

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d rows" \
  [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] [llength [$block getRows]]]

save_stage 1_floorplan
