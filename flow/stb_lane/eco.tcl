# Lane ECO on the routed layout

set lane_database $::env(LANE_BUILD)/route.odb
set ::clock_tree_built 1
set lane_corners {SS TT FF}
source [file join [file dirname [info script]] setup.tcl]
set reports $build/reports

# Time the route on its extracted wires, read into every corner
foreach timing_corner $lane_corners {
  read_spef -corner $timing_corner $build/route.spef
}
report_clock_trees route $reports/route_clocks.rpt
set timing [report_stage_timing route $reports/route_timing.rpt]

# Slow the early core_clk leaves into the window of the latency budget, with
# 2 ps in hand at the low end, and time again. Their slew at SS is held to
# 70 ps, which keeps it under the 60 ps limit at TT.
balance_clock_leaves core_clk SS 212 250 70
balance_clock_leaves core_clk SS 212 250 70

# Size up the leaves whose edges are too slow, which moves cells, so they
# take the repair path below
set resized 0
foreach clock {core_clk tx_clk} {
  incr resized [strengthen_clock_leaves $clock SS 70]
}
report_clock_trees balanced $reports/eco_clocks.rpt
set timing [report_stage_timing balanced $reports/eco_timing.rpt]

# Count the slew, capacitance and fanout violations. In function mode case
# analysis holds the scan enable at 0, and the timer then reads no slew on
# its tree, so the enable is let free while the check runs.
proc limit_violations {} {
  unset_case_analysis [get_ports scan_en]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set count [regexp -all -line {\(VIOLATED\)} [sta::redirect_string_end]]
  set_case_analysis 0 [get_ports scan_en]
  return $count
}
set limit_faults [limit_violations]
puts "eco: [dict get $timing wns] ps WNS, [dict get $timing hold] ps hold, $limit_faults limit violations"

# Repair what extraction shows, then route only the touched nets again.
# Setup under the repair's own 15 ps margin counts as a miss, since sign-off
# reads the pattern outputs up to 11 ps worse.
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
# The core chains' inputs only: on the tx chain's input this stage read
# 17 ps more hold than sign-off, which then failed by 3.5 ps after a trim
set scan_inputs {scan_in[0] scan_in[1]}
set spare_hold [trim_scan_input_hold $scan_inputs 10 1]
set repaired 0
if {$worst_setup < 15 || [dict get $timing hold] < 0 || $limit_faults > 0 || $resized > 0 || $spare_hold > 0} {
  set repaired 1
  remove_fillers
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 5 -cap_margin 5
  set_case_analysis 0 [get_ports scan_en]
  # Repair setup with 15 ps in hand, since sign-off's extraction read the
  # pattern outputs up to 11 ps worse than this one
  repair_timing -setup -setup_margin 15 -skip_pin_swap -skip_gate_cloning
  # Take off the scan inputs' spare hold buffers, down to 10 ps of hold at
  # the worst corner, before hold is repaired again. These inputs come
  # straight from the top's ports, whose 500 ps budget reaches the lane pin
  # later than the lane's own 450 ps assumes, so each spare buffer comes off
  # setup in flat timing (DR-28). Repair at the earlier stages on estimated
  # wires left some 50 ps of hold at FF on the head of chain 0. The removal
  # reads each buffer's own delay only, and once took 14 ps more than that,
  # so the hold repair below puts back what the new wires need.
  puts "eco: scan input hold buffers removed: [trim_scan_input_hold $scan_inputs 10]"
  # Repair hold at every corner with 3 ps beyond the constraints' 10 ps of
  # uncertainty. Earlier stages keep 8 ps, since the routed wires read hold up
  # to 10 ps worse than their estimates, and 3 ps there left global routing
  # over capacity at the tracker's edge.
  repair_timing -hold -hold_margin 3 -skip_pin_swap -skip_gate_cloning
  region_adopt_cells
  detailed_placement
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer M5 -droute_time_limit 1800 -verbose 1
  set markers [drc_markers $reports/eco_drc.rpt]
  puts "eco: $markers violations after rerouting"
  if {$markers > 0} {
    error "eco: $markers violations left by the router"
  }
  set fillers {}
  foreach {flavour tag} $flavours {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  filler_placement -prefix FILLER_ $fillers
  global_connect
}
puts "eco: repaired $repaired"

# Check and save the final layout before extraction, which drops the
# router's patches
check_placement -verbose
check_supplies {VDD VSS}
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
puts "eco: wrote $build/final.odb, final.def and final.v"

# Extract the final layout and report it
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach timing_corner $lane_corners {
  read_spef -corner $timing_corner $build/final.spef
}
check_constraints
report_clock_trees final $reports/final_clocks.rpt
set final [report_stage_timing final $reports/final_timing.rpt]

# Report what the repair left of its 15 ps margin, and stop on a miss
set final_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "eco: final worst setup %.1f ps against the repair's 15 ps margin, worst hold %.1f ps" \
  $final_setup [dict get $final hold]]
if {$final_setup < 0 || [dict get $final hold] < 0} {
  error "eco: the final layout misses setup or hold"
}
set final_limits [limit_violations]
puts "eco: final layout, $final_limits slew, capacitance and fanout violations with the scan enable free"
if {$final_limits > 0} {
  error "eco: the final layout breaks $final_limits slew, capacitance or fanout limits"
}
set figures [design_figures]
puts [format "eco: %d cells, %.1f um2, %.1f%% utilization" \
  [dict get $figures cells] [dict get $figures cell_area] [dict get $figures utilization]]
