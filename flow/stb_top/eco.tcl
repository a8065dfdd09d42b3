# Top ECO on the routed layout

set ::clock_tree_built 1
set start_database $::env(RESULTS_DIR)/route.odb
set top_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]
set reports $results/reports

# Count the slew, capacitance and fanout violations, the scan enable's too
proc limit_violations {} {
  unset_case_analysis [get_ports scan_en]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set count [regexp -all -line {\(VIOLATED\)} [sta::redirect_string_end]]
  set_case_analysis 0 [get_ports scan_en]
  return $count
}

# Time the route on its extracted wires in both modes and at both corners
read_spef -corner SS $results/route.spef
read_spef -corner FF $results/route.spef
report_top_clocks route $reports/route_clocks.rpt
report_stage_timing route $reports/route_timing.rpt

# Bring the top sinks into the windows of the latency budget (specification,
# section Clock trees and latency budget), core_clk 290 to 340 ps and
# rast_clk 210 to 250 ps at SS with the late derate, with 2 ps in hand at
# each end. The tree builder pads a branch in steps of a whole buffer on
# estimated wires, and extraction moves the branches apart again.
set resizes [concat [balance_top_clock core_clk 292 338] [balance_top_clock rast_clk 212 248]]
report_top_clocks balanced $reports/balanced_clocks.rpt
set timing [report_stage_timing balanced $reports/balanced_timing.rpt]
set limit_faults [limit_violations]
read_sdc_checked $::env(SHIFT_SDC_FILE)
set shift [report_stage_timing "balanced shift" $reports/balanced_shift_timing.rpt]
read_sdc_checked $::env(SDC_FILE)
puts [format "eco: WNS %.1f ps, hold %.1f ps, shift hold %.1f ps, %d limit violations" \
  [dict get $timing wns] [dict get $timing hold] [dict get $shift hold] $limit_faults]

# Repair what extraction shows, and apply the clock buffers' new sizes. A
# repair or a new size needs the touched nets routed again; threshold
# changes alone keep the routing.
set repair [expr {[dict get $timing wns] < 0 || [dict get $timing hold] < 0 ||
  [dict get $shift hold] < 0 || $limit_faults > 0}]
set repaired 0
if {$repair || [llength $resizes] > 0} {
  remove_fillers
  global_route -start_incremental
  foreach {name master} $resizes {
    [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
  puts "eco: [expr {[llength $resizes] / 2}] clock buffers take their new sizes"
  if {$repair} {
    set repaired 1
    repair_design_and_enable 5
    repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning

    # Repair hold in both modes with 3 ps beyond the constraints' 10 ps
    repair_timing -hold -hold_margin 3 -skip_pin_swap -skip_gate_cloning
    read_sdc_checked $::env(SHIFT_SDC_FILE)
    repair_timing -hold -hold_margin 3 -skip_pin_swap -skip_gate_cloning
    read_sdc_checked $::env(SDC_FILE)
  }
  detailed_placement
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer M7 -droute_time_limit 1800 -verbose 1
  set markers [drc_marker_count $reports/eco_drc.rpt]
  puts "eco: $markers violations after routing again"
  if {$markers > 0} {
    error "eco: $markers violations left by the router"
  }
  fill_rows
}
puts "eco: repaired $repaired"

# Check and save the final layout before extraction, which drops the
# router's patches
check_placement -verbose
check_supplies {VDD VSS}
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
puts "eco: wrote $results/final.odb, final.def and final.v"

# Extract the final layout and report it in both modes
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef -corner SS $results/final.spef
read_spef -corner FF $results/final.spef
check_constraints
report_top_clocks final $reports/final_clocks.rpt
set final [report_stage_timing final $reports/final_timing.rpt]
set final_limits [limit_violations]
puts "eco: $final_limits limit violations"
read_sdc_checked $::env(SHIFT_SDC_FILE)
set final_shift [report_stage_timing "final shift" $reports/final_shift_timing.rpt]
read_sdc_checked $::env(SDC_FILE)

# Stop on a miss that the repair left, as the first check above judges it
puts [format "eco: final layout, WNS %.1f ps, hold %.1f ps, shift hold %.1f ps, %d limit violations" \
  [dict get $final wns] [dict get $final hold] [dict get $final_shift hold] $final_limits]
if {[dict get $final wns] < 0 || [dict get $final hold] < 0 || [dict get $final_shift hold] < 0} {
  error "eco: the final layout misses setup or hold"
}
if {$final_limits > 0} {
  error "eco: the final layout breaks $final_limits slew, capacitance or fanout limits"
}
set figures [design_figures]
puts [format "eco: %d cells, %.1f um2, %.1f%% utilization" \
  [dict get $figures cells] [dict get $figures cell_area] [dict get $figures utilization]]
