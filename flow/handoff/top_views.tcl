# Top abstract and timing views

source [file join [file dirname [info script]] setup.tcl]
set views $::env(HANDOFF_VIEWS)
file mkdir $views

# Take the chip's derate off the model's arcs, since the chip applies its own
# on top of them. The banks keep their excess over it, because the top was
# closed with 10% on their typical-only view and the chip's 5% alone would not
# give that.
unset_timing_derate
set banks [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay [expr {0.90 / 0.95}] $banks
set_timing_derate -late -cell_delay [expr {1.10 / 1.05}] $banks

# Write this corner's timing model on the extracted wires
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "handoff: wrote $views/${design}_$corner.lib"

# Write the abstract once, at the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "handoff: wrote $views/$design.lef"
}
