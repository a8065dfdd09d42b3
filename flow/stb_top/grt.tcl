# Top global route

set start_database $::env(RESULTS_DIR)/cts.odb
set top_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]
set reports $results/reports
set ::clock_tree_built 1
read_sdc_checked $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Route signals on M2 to M7 above the M1 pins, and keep the trunk and the
# upper tree levels on M6 and M7. M8 and M9 carry only the supply.
set_routing_layers -signal M2-M7 -clock M6-M7

# Keep a tenth of M2, M3, M6 and M7 and a fifth of M4 and M5 for the
# detailed router. The die uses a tenth of its tracks, and larger reserves
# made the wires at the banks' pin edges on M2 and M3 and the clock nets on
# M6 overflow.
set_global_routing_layer_adjustment M2-M3 0.1
set_global_routing_layer_adjustment M4-M5 0.2
set_global_routing_layer_adjustment M6-M7 0.1

# Route with up to 100 rounds against congestion, and write the map of what
# is left
global_route -congestion_iterations 100 -congestion_report_file $reports/grt_congestion.rpt -verbose
puts "grt: routed, congestion map in $reports/grt_congestion.rpt"

# Time on the routed wires and repair what they show
estimate_parasitics -global_routing
report_top_clocks grt $reports/grt_clocks.rpt
report_stage_timing "grt before repair" $reports/grt_before_repair.rpt
global_route -start_incremental
repair_design_and_enable 10
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 3 -skip_pin_swap -skip_gate_cloning

# Legalize the repair buffers and route their nets again
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repaired.rpt
estimate_parasitics -global_routing
report_top_clocks grt $reports/grt_clocks.rpt
report_stage_timing grt $reports/grt_timing.rpt

write_db $results/grt.odb
write_guides $results/grt.guide
puts "grt: wrote $results/grt.odb"
