// Plane buffer capture check

module capture_check (
  input  logic                  core_clk,
  input  logic                  core_reset_n,
  input  logic [1:0]            bank_enable,
  input  logic [1:0]            bank_write,
  input  logic [1:0][7:0]       bank_address,
  input  logic                  read_first,
  input  logic [3:0][1:0][63:0] hold_word
);

  logic [3:0][63:0] pb_word;
  logic [3:0]       pb_valid;
  logic [3:0]       pb_first;

  stb_plane_buffer_mutant dut (.*);

  // Load the capture register of lane 3 as the plane buffer does
  logic [63:0] capture_gold;

  always_ff @(posedge core_clk) begin
    if (dut.g_lane[3].read_done != 2'b00)
      capture_gold <= dut.g_lane[3].read_done[1] ? dut.g_lane[3].read_data[1] : dut.g_lane[3].read_data[0];
  end

  // Show lane 3 the same word whenever it is valid
  always_comb begin
    if (pb_valid[3])
      assert (pb_word[3] == capture_gold);
  end

endmodule
