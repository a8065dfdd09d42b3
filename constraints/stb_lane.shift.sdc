# Lane scan shift mode

# Create the scan clocks under the functional names
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name tx_clk -period 10000 [get_ports tx_clk]

# Set the uncertainty, 3% of the period for setup
set_clock_uncertainty -setup 300 [get_clocks {core_clk tx_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk tx_clk}]

# Derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Hold the scan enable high. Every chain then shifts, and every clock gate is
# open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# Drive the inputs and load the outputs, as in the functional mode
if {![info exists ::env(SDC_DRIVING_CELLS)] || $::env(SDC_DRIVING_CELLS)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Find the mean register arrival of each clock
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set tx [at_mean_arrival tx_clk]

# Budget the inputs, with the functional hold budget
set core_inputs [get_ports {pb_word* pb_valid pb_first pb_ceiling* cfg_orders* core_rst_n scan_en scan_in[0] scan_in[1]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min -50 $core_inputs
set_input_delay {*}$tx -max 4000 [get_ports {scan_in[2]}]
set_input_delay {*}$tx -min -50 [get_ports {scan_in[2]}]

# Budget the outputs, with the functional hold budget
set core_outputs [get_ports {prof_tick* prof_valid lane_status scan_out[0] scan_out[1]}]
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min -20 $core_outputs
set tx_outputs [get_ports {pat_data* pat_valid pat_first scan_out[2]}]
set_output_delay {*}$tx -max 4000 $tx_outputs
set_output_delay {*}$tx -min -50 $tx_outputs

# Bound the crossings, which keep their functional bounds
source [file join [file dirname [info script]] stb_lane.crossings.sdc]
