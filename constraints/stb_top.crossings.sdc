# Top clock crossings

# Find the first stages and the words that cross
set core_reset_stage [get_pins u_reset_control.u_core_sync.stage1*/D]
set rast_reset_stage [get_pins u_reset_control.u_rast_sync.stage1*/D]
set ctl_reset_stage [get_pins u_reset_control.u_ctl_sync.stage1*/D]
set core_notice_stage [get_pins u_reset_control.u_core_notice.stage1*/D]
set intake_clear_stage [get_pins u_intake_fifo.u_clear_sync.stage1*/D]
set ctl_notice_stage [get_pins u_reset_control.u_ctl_notice.stage1*/D]
set intake_write_stage [get_pins u_intake_fifo.u_write_sync.stage1*/D]
set intake_read_stage [get_pins u_intake_fifo.u_read_sync.stage1*/D]
set intake_words [get_cells {u_intake_fifo.g_slice*.u_slice.g_entry*.data* u_intake_fifo.first_bits*}]
set request_stage [get_pins u_register_port.u_request_sync.stage1*/D]
set acknowledge_stage [get_pins u_register_port.u_acknowledge_sync.stage1*/D]
set access_fields [get_cells {u_register_port.access_write* u_register_port.access_address*}]
set access_read_data [get_cells u_register_port.read_data*]

# Bound the raw resets into their synchronizers, as asynchronous inputs
set_max_delay -ignore_clock_latency 800 -from [get_ports core_rst_n] -to $core_reset_stage
# Drop hold on the same path, because the synchronizer absorbs any arrival
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_stage
# Bound the raw rast_clk reset likewise
set_max_delay -ignore_clock_latency 800 -from [get_ports rast_rst_n] -to $rast_reset_stage
# Drop hold on the same path
set_false_path -hold -from [get_ports rast_rst_n] -to $rast_reset_stage
# Bound the raw ctl_clk reset likewise
set_max_delay -ignore_clock_latency 800 -from [get_ports ctl_rst_n] -to $ctl_reset_stage
# Drop hold on the same path
set_false_path -hold -from [get_ports ctl_rst_n] -to $ctl_reset_stage

# Bound the raw tx resets up to the lane pins. They are asynchronous, and the
# lanes take the other 650 ps of the 800 ps bound to their synchronizers.
set_max_delay -ignore_clock_latency 150 -to [get_pins u_lane*/tx_rst_n]
# Drop hold on the same paths, because the lane synchronizers absorb any arrival
set_false_path -hold -to [get_pins u_lane*/tx_rst_n]

# Bound the reset notices between the domains. Each crosses as a level through
# a two-flop synchronizer, so only its delay matters.
set_max_delay -ignore_clock_latency 800 -from [get_clocks core_clk] -to $core_notice_stage
# Drop hold on the same path
set_false_path -hold -from [get_clocks core_clk] -to $core_notice_stage
# Bound the intake FIFO's clear notice into the core domain likewise. It
# stands two rast_clk cycles before and after the write pointer clear.
set_max_delay -ignore_clock_latency 800 -from [get_clocks rast_clk] -to $intake_clear_stage
# Drop hold on the same path
set_false_path -hold -from [get_clocks rast_clk] -to $intake_clear_stage
# Bound the ctl_clk reset notice into the core domain likewise
set_max_delay -ignore_clock_latency 800 -from [get_clocks ctl_clk] -to $ctl_notice_stage
# Drop hold on the same path
set_false_path -hold -from [get_clocks ctl_clk] -to $ctl_notice_stage

# Bound the intake FIFO write pointer to 150 ps. The FIFO keeps up with the
# dose stream only while each Gray pointer crossing is that short.
set_max_delay -ignore_clock_latency 150 -from [get_clocks rast_clk] -to $intake_write_stage
# Drop hold on the same paths
set_false_path -hold -from [get_clocks rast_clk] -to $intake_write_stage
# Bound the intake FIFO read pointer to 150 ps, for the same reason
set_max_delay -ignore_clock_latency 150 -from [get_clocks core_clk] -to $intake_read_stage
# Drop hold on the same paths
set_false_path -hold -from [get_clocks core_clk] -to $intake_read_stage

# Bound the intake entries and their first-of-flash bits read on core_clk. An
# entry is written a whole pointer crossing before the core can select it.
set_max_delay -ignore_clock_latency 800 -from $intake_words -to [get_clocks core_clk]
# Drop hold on the same paths, because an entry stays put while it is read
set_false_path -hold -from $intake_words -to [get_clocks core_clk]

# Bound the register request and acknowledge levels
set_max_delay -ignore_clock_latency 800 -from [get_clocks ctl_clk] -to $request_stage
# Drop hold on the same path
set_false_path -hold -from [get_clocks ctl_clk] -to $request_stage
# Bound the acknowledge level into the ctl_clk domain likewise
set_max_delay -ignore_clock_latency 800 -from [get_clocks core_clk] -to $acknowledge_stage
# Drop hold on the same path
set_false_path -hold -from [get_clocks core_clk] -to $acknowledge_stage

# Bound the access fields read on core_clk. They are held from before the
# request rises until the acknowledge has been seen.
set_max_delay -ignore_clock_latency 800 -from $access_fields -to [get_clocks core_clk]
# Drop hold on the same paths, because the fields stay put while they are read
set_false_path -hold -from $access_fields -to [get_clocks core_clk]

# Bound the read data taken on ctl_clk. It is held from before the acknowledge
# rises until the next request.
set_max_delay -ignore_clock_latency 800 -from $access_read_data -to [get_clocks ctl_clk]
# Drop hold on the same paths, because the data stays put while it is read
set_false_path -hold -from $access_read_data -to [get_clocks ctl_clk]
