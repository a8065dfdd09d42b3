// One tracker step at group 0 with two headroom registers

module tracker_first (
  input  logic            clk,
  input  logic            group_first,
  input  logic [3:0][3:0] plane_count,
  input  logic [11:0]     ceiling,
  input  logic [47:0]     orders
);

  logic [14:0][3:0]  pick_plane;
  logic              pick_first;
  logic [11:0]       pick_ceiling;
  logic [14:0][12:0] headroom;

  stb_lane_tracker_double dut (.*);

  // Show that group 0 reads neither the headroom nor the thermometers
  always_comb begin
    if (dut.first_q)
      assert ({dut.plane_now, dut.head_d, dut.therm_d} ==
              {dut.plane_now_copy, dut.head_d_copy, dut.therm_d_copy});
  end

endmodule
