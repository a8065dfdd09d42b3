// One tracker step with the lane's and the mutant's logic on the same registers

module tracker_step (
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

  // Take registers as the lane keeps them while a group is in the tracker
  logic fit;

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
      for (int t = 0; t < 15; t++) begin
        if (t != 7) begin
          if ((dut.therm_q[t] & (dut.therm_q[t] + 16'd1)) != 16'd0)
            fit = 1'b0;
          if (signed'(dut.head_q[t]) >= 13'sd8 && !dut.therm_q[t][15])
            fit = 1'b0;
          if (signed'(dut.head_q[t]) < -13'sd4088)
            fit = 1'b0;
        end
      end
    end
  end

  // Show that both logics then write the same pick, headroom and thermometers
  always_comb begin
    if (fit)
      assert ({dut.plane_now, dut.head_d, dut.therm_d} ==
              {dut.plane_now_copy, dut.head_d_copy, dut.therm_d_copy});
  end

endmodule
