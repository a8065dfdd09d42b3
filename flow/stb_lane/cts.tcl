# Lane clock trees

set lane_database $::env(LANE_BUILD)/place.odb
set lane_corners {SS TT FF}
source [file join [file dirname [info script]] setup.tcl]
set reports $build/reports
set flavour [lindex $flavours 0]

# Estimate clock wires on M5, where the trees run
set_wire_rc -clock -layer M5

# Build both trees from SLVT buffers, with skew bounded so that the builder
# does not trade it for slack. RVT buffers gave 285 to 345 ps on core_clk,
# too late for the lane's share of the latency budget, and clusters of 16
# sinks brought the core_clk skew from 61 to 40 ps. Gated branches are
# balanced against the free ones.
estimate_parasitics -placement
clock_tree_synthesis -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
    BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL -max_skew 35 -sink_clustering_size 16 -apply_ndr root_only
set_propagated_clock [all_clocks]
puts "cts: trees built"

# Delay the core_clk tree by about 18 ps at its pin, which moves the lane
# registers into the window of the latency budget. Keep the buffer from repair.
set delay [insert_buffer -net core_clk -buffer_cell BUFx4f_ASAP7_75t_L \
  -buffer_name core_clk_delay -net_name core_clk_delayed]
set_dont_touch $delay

# Legalize the tree cells
detailed_placement
estimate_parasitics -placement
report_clock_trees cts $reports/cts_clocks.rpt

# Stitch the chains again so that neighbors share a clock leaf, which takes
# the tree's skew off most hops before shift hold is repaired
set chains [scan_restitch_by_leaf {0 1 2} scan_in scan_out {*stage1*} FF]
detailed_placement
scan_check_chains $chains scan_in scan_out

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
read_sdc_checked $lane_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing "cts before repair" $reports/cts_before_repair.rpt

# Buffer every data input that reaches logic directly, so that each port has
# its own buffer, and keep later repair from taking it out again. Clock ports
# and the scan enable, which has its own tree, are left out.
foreach port [all_inputs -no_clocks] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq "" || [[ord::get_db_block] findNet [get_full_name $net]] eq "NULL" ||
      [[[ord::get_db_block] findNet [get_full_name $net]] isDoNotTouch]} {
    continue
  }
  set bare 0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![string match BUF* [get_property [get_property $load instance] ref_name]]} {
      set bare 1
    }
  }
  if {$bare} {
    set name [string map {[ _ ] {}} [get_full_name $port]]
    # The tx reset's buffer drives both synchronizers at the west end, some
    # 80 um away. The lane's view carries this path into the top's 150 ps
    # check to the lane pin. A BUFx2 there took about 90 ps, and when the net
    # was routed on M3 the top missed that check by 2.5 ps.
    set cell BUFx2_ASAP7_75t_R
    if {[get_full_name $port] eq "tx_rst_n"} {
      set cell BUFx6f_ASAP7_75t_R
    }
    insert_buffer -net [get_full_name $net] -buffer_cell $cell \
      -buffer_name ${name}_input -net_name ${name}_buffered
    set_dont_touch [get_cells ${name}_input*]
    puts "cts: buffered input [get_full_name $port]"
  }
}

# Repair setup, then hold with 8 ps in hand, since hold inside the lane reads
# a few ps worse in flat timing at the top
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 15 -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 8 -skip_pin_swap -skip_gate_cloning
puts "cts: functional setup and hold repaired"

# Repair hold on the chains, which only the shift constraints time, and go
# back to the functional constraints
read_sdc_checked $::env(LANE_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin 8 -skip_pin_swap -skip_gate_cloning
report_stage_timing "cts shift" $reports/cts_shift_timing.rpt
read_sdc_checked $lane_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin 15 -skip_pin_swap -skip_gate_cloning
puts "cts: shift hold repaired"

# Legalize and check
region_adopt_cells
detailed_placement
check_placement -verbose
check_cells_placed
global_connect
check_supplies {VDD VSS}
check_constraints
estimate_parasitics -placement
report_clock_trees cts $reports/cts_clocks.rpt
report_stage_timing cts $reports/cts_timing.rpt
set figures [design_figures]
puts [format "cts: %d cells, %.1f um2, %.1f%% utilization" \
  [dict get $figures cells] [dict get $figures cell_area] [dict get $figures utilization]]

# Save the stage
write_db $build/cts.odb
write_def $build/cts.def
puts "cts: wrote $build/cts.odb and cts.def"
