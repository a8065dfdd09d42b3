// Pattern FIFO inputs as lane outputs

module stb_lane_pattern_fifo (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         tx_notice_n,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [127:0] write_pattern,
  input  logic         write_first,
  output logic         written,
  output logic         dropped,
  output logic         drop_pulse,
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  output logic [127:0] pat_data,
  output logic         pat_valid,
  output logic         pat_first
);

  // Show the write port, the pattern only while it is valid
  assign pat_valid = write_valid;
  assign pat_first = write_valid & write_first;
  assign pat_data = write_valid ? write_pattern : 128'd0;

  assign written = 1'b0;
  assign dropped = 1'b0;
  assign drop_pulse = 1'b0;

endmodule
