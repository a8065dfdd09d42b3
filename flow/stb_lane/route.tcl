# Lane detailed route

set lane_database $::env(LANE_BUILD)/grt.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set reports $build/reports

# Route on the global routes' guides, up to M5
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer M5 -droute_time_limit 2400 -verbose 1
set markers [drc_markers $reports/route_drc.rpt]
puts "route: $markers violations after detailed routing"
if {$markers > 0} {
  error "route: $markers violations left by the router"
}

# Fill the rows with plain fillers of every threshold flavour in use, since a
# gap must match the implant of its neighbors
set fillers {}
foreach {flavour tag} $flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement -prefix FILLER_ $fillers
global_connect
check_placement -verbose
check_supplies {VDD VSS}

# Save the routed and filled lane
write_db $build/route.odb
puts "route: wrote $build/route.odb"

# Extract the saved route for the ECO stage. Extraction drops the router's
# patches, so it runs only after the database is written.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
puts "route: wrote $build/route.spef"
