// One tracker step keeps the thermometers and the headroom bound

module tracker_bound (
  input  logic            clk,
  input  logic            group_first,
  input  logic [3:0][3:0] plane_count,
  input  logic [11:0]     ceiling,
  input  logic [47:0]     orders,
  input  logic [7:0]      group
);

  logic [14:0][3:0]  pick_plane;
  logic              pick_first;
  logic [11:0]       pick_ceiling;
  logic [14:0][12:0] headroom;

  stb_lane_tracker dut (.*);

  // Take registers as the lane keeps them, group being the index of the last pick
  logic       fit;
  logic [7:0] next_group;

  assign next_group = dut.first_q ? 8'd0 : group + 8'd1;

  always_comb begin
    fit = 1'b1;
    for (int p = 0; p < 4; p++) begin
      if (dut.count_q[p] > 4'd8 || dut.count_hot_q[p] != 9'(1 << dut.count_q[p]))
        fit = 1'b0;
    end
    for (int i = 0; i < 16; i++) begin
      if (dut.ceiling_therm_q[i] != (signed'({1'b0, dut.ceiling_q}) >= 13'(i - 7)))
        fit = 1'b0;
    end
    for (int i = 0; i < 8; i++) begin
      if (dut.ceiling_upper_q[i] != (dut.ceiling_q >= 12'(i + 9)))
        fit = 1'b0;
    end
    if (!dut.first_q) begin
      if (group == 8'd255)
        fit = 1'b0;
      for (int t = 0; t < 15; t++) begin
        if (t != 7) begin
          if ((dut.therm_q[t] & (dut.therm_q[t] + 16'd1)) != 16'd0)
            fit = 1'b0;
          if (signed'(dut.head_q[t]) >= 13'sd8 && !dut.therm_q[t][15])
            fit = 1'b0;
          if (({dut.head_q[t][12], dut.head_q[t]} + {2'd0, 9'(group) + 9'd1, 3'd0}) >> 13)
            fit = 1'b0;
        end
      end
    end
  end

  // Show that the next thermometers and headroom keep the same rules
  always_comb begin
    if (fit) begin
      for (int t = 0; t < 15; t++) begin
        if (t != 7) begin
          assert ((dut.therm_d[t] & (dut.therm_d[t] + 16'd1)) == 16'd0);
          assert (!(signed'(dut.head_d[t]) >= 13'sd8) || dut.therm_d[t][15]);
          assert (!(({dut.head_d[t][12], dut.head_d[t]} + {2'd0, 9'(next_group) + 9'd1, 3'd0}) >> 13));
        end
      end
    end
  end

endmodule
