// Lane proof environment

module lane_env (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  input  logic [63:0]  pb_word,
  input  logic         pb_valid,
  input  logic         pb_first,
  input  logic [11:0]  pb_ceiling,
  input  logic [47:0]  cfg_orders,
  output logic [191:0] prof_tick,
  output logic         prof_valid,
  output logic         lane_status,
  output logic [127:0] pat_data,
  output logic         pat_valid,
  output logic         pat_first,
  input  logic         scan_en,
  input  logic [2:0]   scan_in,
  output logic [2:0]   scan_out
);

  stb_lane dut (.*);

  // Sample the core inputs as the lane sees them
  logic        reset_seen;
  logic [11:0] ceiling_seen;
  logic [47:0] orders_seen;

  always_ff @(posedge core_clk) begin
    reset_seen <= core_rst_n;
    ceiling_seen <= pb_ceiling;
    orders_seen <= cfg_orders;
  end

`ifdef HELD_SETTINGS
  // Change the ceiling and the order table only with a first word or in the core reset
  always_comb begin
    if (reset_seen && !(pb_valid && pb_first))
      assume (pb_ceiling == ceiling_seen && cfg_orders == orders_seen);
  end
`endif

`ifdef FUNCTIONAL_MODE
  // Hold the scan enable low, as the functional mode requires
  always_comb begin
    assume (!scan_en);
  end
`endif

  // Keep the flash protocol and the reset rules of the top
  lane_flash_rules u_flash_rules (.*);

  lane_reset_rules u_reset_rules (.*);

endmodule
