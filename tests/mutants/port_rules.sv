// Register port reset and clock rules

// Read with the Verilog frontend and -formal: the rules look at every solver step
// through $global_clock, which read_slang does not take.
module port_reset_rules (
  input core_clk,
  input core_rst_n,
  input ctl_clk,
  input ctl_rst_n
);

  // Keep the inputs of the previous step
  reg core_clk_last = 1'b0;
  reg ctl_clk_last = 1'b0;
  reg core_rst_last = 1'b0;
  reg ctl_rst_last = 1'b0;

  always @($global_clock) begin
    core_clk_last <= core_clk;
    ctl_clk_last <= ctl_clk;
    core_rst_last <= core_rst_n;
    ctl_rst_last <= ctl_rst_n;
  end

  // A register samples the value of the step before its edge
  wire core_edge = core_clk && !core_clk_last;
  wire ctl_edge = ctl_clk && !ctl_clk_last;

  // Count the core_clk edges that sample the core reset low, and release it after 32
  reg  [5:0] core_held_q = 6'd0;
  wire [5:0] core_held = (core_rst_last ? 6'd0 : core_held_q) + {5'd0, core_edge && !core_rst_last};

  always @($global_clock)
    core_held_q <= (core_held > 6'd32) ? 6'd32 : core_held;

  always @* begin
    if (!core_rst_last && core_rst_n)
      assume (core_held >= 6'd32);
  end

  // Count the ctl_clk edges that sample the ctl_clk reset low, and release it after 8
  reg  [3:0] ctl_held_q = 4'd0;
  wire [3:0] ctl_held = (ctl_rst_last ? 4'd0 : ctl_held_q) + {3'd0, ctl_edge && !ctl_rst_last};

  always @($global_clock)
    ctl_held_q <= (ctl_held > 4'd8) ? 4'd8 : ctl_held;

  always @* begin
    if (!ctl_rst_last && ctl_rst_n)
      assume (ctl_held >= 4'd8);
  end

  // Give core_clk at least 3 edges between two ctl_clk edges. It has 20 in the
  // design, so this covers every phase and a slower core_clk too.
  reg  [1:0] core_count_q = 2'd0;
  wire [2:0] core_count = {1'b0, core_count_q} + {2'd0, core_edge};

  always @($global_clock)
    core_count_q <= ctl_edge ? 2'd0 : ((core_count > 3'd3) ? 2'd3 : core_count[1:0]);

  always @* begin
    if (ctl_edge)
      assume (core_count >= 3'd3);
  end

endmodule
