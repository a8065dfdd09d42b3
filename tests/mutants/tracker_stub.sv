// Lane load tracker without the pick

module stb_lane_tracker #(
  parameter int ORDER_COUNT = stb_pkg::ORDER_COUNT
) (
  input  logic                       clk,
  input  logic                       group_first,
  input  logic [3:0][3:0]            plane_count,
  input  logic [11:0]                ceiling,
  input  logic [8*ORDER_COUNT-1:0]   orders,
  output logic [14:0][3:0]           pick_plane,
  output logic                       pick_first,
  output logic [11:0]                pick_ceiling,
  output logic [14:0][12:0]          headroom
);

  // Keep the first-of-flash flag, which the pattern FIFO reads, and drop the pick
  logic first_q;

  always_ff @(posedge clk) begin
    first_q <= group_first;
    pick_first <= first_q;
  end

  assign pick_plane = '0;
  assign pick_ceiling = '0;
  assign headroom = '0;

endmodule
