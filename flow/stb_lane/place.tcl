# Lane placement

set lane_database $::env(LANE_BUILD)/floorplan.odb
set lane_late_constraints 1
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set flavour [lindex $flavours 0]

# Swap in the scan flops, then read the constraints
scan_swap_flops scan_en
read_sdc_checked $lane_sdc

# Insert taps and join their supplies
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$flavour \
  -endcap_master TAPCELL_ASAP7_75t_$flavour
global_connect
check_supplies {VDD VSS}

# Place a first time for the chain order, keeping repair off the enable
# until its own tree is built
set_dont_touch [get_nets -of_objects [get_ports scan_en]]
global_placement -timing_driven -routability_driven -density 0.64

# Stitch two core_clk chains and one tx_clk chain by location
set chains [scan_stitch_chains {core_clk {0 1} tx_clk {2}} scan_in scan_out {*stage1*}]
scan_enable_tree scan_en 24 BUFx4f_ASAP7_75t_$flavour
global_connect

# Keep each enable buffer in the region of its flops. Left out, the buffers of
# the tracker's flops were pushed to the region's sides, up to 70 um from their
# loads, and their scan enable slews broke the limit at sign-off.
set enable_buffers {}
foreach inst [$block getInsts] {
  if {[string match scan_en_tree_* [$inst getName]]} {
    lappend enable_buffers [$inst getName]
  }
}
region_adopt_drivers $enable_buffers

# Place again around the chains and the enable tree
global_placement -incremental -timing_driven -routability_driven -density 0.64

# Repair slew, load and setup on estimated wires. Setup repair keeps the
# logic and the pin order, so that the equivalence check stays quick.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 20 -skip_pin_swap -skip_gate_cloning

# Mend the slews that sizing for setup broke
repair_design -slew_margin 10 -cap_margin 10
region_adopt_cells
detailed_placement
improve_placement
check_placement -verbose

# Check the result before saving it
scan_check_chains $chains scan_in scan_out
check_cells_placed
check_supplies {VDD VSS}
check_constraints
estimate_parasitics -placement
report_stage_timing place $reports/place_timing.rpt
set figures [design_figures]
set summary [format "place: %d cells, %.1f um2, %.1f%% utilization, %.1f%% SLVT, core %.1f um2" \
  [dict get $figures cells] [dict get $figures cell_area] [dict get $figures utilization] \
  [dict get $figures slvt_percent] [dict get $figures core_area]]
puts $summary
set channel [open $reports/place_timing.rpt a]
puts $channel "\n$summary"
close $channel

# Save the database, a DEF for the early sign-off and the netlist
write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
puts "place: wrote $build/place.odb, place.def and place.v"
