# Lane clock crossings

# Name the lane's clocks and reset port. Flat timing of the top sets these
# for each lane instance, with the instance as a prefix, and a 800 ps bound
# for the tx reset from the top port.
if {![info exists lane_prefix]} {
  set lane_prefix ""
  set lane_tx_clock tx_clk
  set lane_tx_reset [get_ports tx_rst_n]
  set lane_tx_reset_bound 650
}

# Find the first stages and the pattern words
set tx_reset_stages [get_pins "${lane_prefix}u_tx_reset_sync.stage1*/D ${lane_prefix}u_tx_notice_sync.stage1*/D"]
set clear_notice_stage [get_pins ${lane_prefix}u_pattern_fifo.u_clear_sync.stage1*/D]
set write_pointer_stage [get_pins ${lane_prefix}u_pattern_fifo.u_write_sync.stage1*/D]
set read_pointer_stage [get_pins ${lane_prefix}u_pattern_fifo.u_read_sync.stage1*/D]
set pattern_words [get_cells ${lane_prefix}u_pattern_fifo.g_entry*.word*]

# Bound the raw tx reset into both of its synchronizers. It is asynchronous to
# both clocks, and the top takes 150 ps of the 800 ps bound on its way here.
set_max_delay -ignore_clock_latency $lane_tx_reset_bound -from $lane_tx_reset -to $tx_reset_stages
# Drop hold on the same paths, because the synchronizers absorb any arrival
set_false_path -hold -from $lane_tx_reset -to $tx_reset_stages

# Bound the pattern FIFO's clear notice into the tx domain. It crosses as a
# level through a two-flop synchronizer and stands two cycles before and after
# the write pointer clear, so only its delay matters.
set_max_delay -ignore_clock_latency 800 -from [get_clocks core_clk] -to $clear_notice_stage
# Drop hold on the same path, because the synchronizer absorbs any arrival
set_false_path -hold -from [get_clocks core_clk] -to $clear_notice_stage

# Bound the pattern FIFO write pointer into the tx domain. Every bit of the
# Gray code must reach the first stage within a period less the launch skew.
set_max_delay -ignore_clock_latency 800 -from [get_clocks core_clk] -to $write_pointer_stage
# Drop hold on the same paths
set_false_path -hold -from [get_clocks core_clk] -to $write_pointer_stage

# Bound the pattern FIFO read pointer into the core domain, for the same reason
set_max_delay -ignore_clock_latency 800 -from [get_clocks $lane_tx_clock] -to $read_pointer_stage
# Drop hold on the same paths
set_false_path -hold -from [get_clocks $lane_tx_clock] -to $read_pointer_stage

# Bound the pattern words read on tx_clk. A word is written a whole pointer
# crossing before the read side can select it, so it has settled by then.
set_max_delay -ignore_clock_latency 800 -from $pattern_words -to [get_clocks $lane_tx_clock]
# Drop hold on the same paths, because the word stays put while it is read
set_false_path -hold -from $pattern_words -to [get_clocks $lane_tx_clock]
