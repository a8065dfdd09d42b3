// Lane flash protocol

module lane_flash_rules (
  input logic core_clk,
  input logic core_rst_n,
  input logic pb_valid,
  input logic pb_first
);

`ifdef FLASH_PROTOCOL
  // Keep the last two samples of the word strobe and the core reset
  logic valid_1;
  logic valid_2;
  logic running_1;
  logic running_2;

  always_ff @(posedge core_clk) begin
    valid_1 <= pb_valid;
    valid_2 <= valid_1;
    running_1 <= core_rst_n;
    running_2 <= running_1;
  end

  // Send a word only two cycles after the core reset, and two cycles after the last word
  always_comb begin
    if (pb_valid)
      assume (running_1 && running_2 && !valid_1);
  end

  // Continue a flash two cycles after its last word
  always_comb begin
    if (pb_valid && !pb_first)
      assume (valid_2);
  end
`endif

`ifdef FLASH_LENGTH
  // Count the words since the last first word
  logic [6:0] words;

  always_ff @(posedge core_clk) begin
    if (pb_valid)
      words <= pb_first ? 7'd0 : words + 7'd1;
  end

  // End a flash after word 127
  always_comb begin
    if (pb_valid && !pb_first)
      assume (words != 7'd127);
  end
`endif

endmodule
