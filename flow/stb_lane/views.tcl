# Lane abstract and timing views

set build $::env(LANE_BUILD)
set corner $::env(LANE_CORNER)
set views $build/views
file mkdir $views

# Read the constraints without their driving cells. The timing model would
# otherwise count the port driver into every arc, and the top adds its own.
set ::env(SDC_DRIVING_CELLS) 0

set lane_database $build/final.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
read_spef $build/final.spef

# Leave the derates to the top, which applies them to the model's arcs too
unset_timing_derate

# Write this corner's timing model on the extracted wires
write_timing_model -library_name stb_lane_$corner $views/stb_lane_$corner.lib
puts "views: wrote $views/stb_lane_$corner.lib"

# Write the abstract once, at the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/stb_lane.lef
  puts "views: wrote $views/stb_lane.lef"
}
