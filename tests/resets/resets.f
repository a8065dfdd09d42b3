rtl/stb_pkg.sv
rtl/stb_bank.sv
rtl/stb_clock_gate.sv
rtl/stb_sync.sv
rtl/stb_reset_sync.sv
rtl/stb_reset_control.sv
rtl/stb_intake_slice.sv
rtl/stb_intake_fifo.sv
rtl/stb_plane_writer.sv
rtl/stb_plane_buffer.sv
rtl/stb_totalizer.sv
rtl/stb_flash_sequencer.sv
rtl/stb_column_check.sv
rtl/stb_register_port.sv
rtl/stb_register_file.sv
rtl/stb_lane_input.sv
rtl/stb_lane_popcount.sv
rtl/stb_lane_tracker.sv
rtl/stb_lane_expander.sv
rtl/stb_lane_profile.sv
rtl/stb_lane_pattern_fifo.sv
rtl/stb_lane.sv
rtl/stb_top.sv
tb/models/icg_asap7.sv
tb/models/fakeram_256x64.sv
tb/stb_tb_pkg.sv
tests/resets/stb_resets_tb.sv
