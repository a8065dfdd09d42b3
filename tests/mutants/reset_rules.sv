// Lane reset rules

// Read with the Verilog frontend and -formal: the rules look at every solver step
// through $global_clock, which read_slang does not take.
module lane_reset_rules (
  input core_clk,
  input core_rst_n,
  input tx_clk,
  input tx_rst_n
`ifdef FRESH_LEVEL
  ,
  output [5:0] rules_tx_held,
  output [2:0] rules_tx_lead,
  output       rules_tx_last
`endif
);

  // Keep the inputs of the previous step
  reg core_clk_last = 1'b0;
  reg tx_clk_last = 1'b0;
  reg core_rst_last = 1'b0;
  reg tx_rst_last = 1'b0;

  always @($global_clock) begin
    core_clk_last <= core_clk;
    tx_clk_last <= tx_clk;
    core_rst_last <= core_rst_n;
    tx_rst_last <= tx_rst_n;
  end

  // A register samples the value of the step before its edge
  wire core_edge = core_clk && !core_clk_last;
  wire tx_edge = tx_clk && !tx_clk_last;

`ifdef TX_RESET_LENGTH
  // Count the tx_clk edges that sample the raw tx reset low
  reg  [5:0] tx_held_q = 6'd0;
  wire [5:0] tx_held = (tx_rst_last ? 6'd0 : tx_held_q) + {5'd0, tx_edge && !tx_rst_last};

  always @($global_clock)
    tx_held_q <= (tx_held > 6'd32) ? 6'd32 : tx_held;

  // Release the tx reset only after 32 of them
  always @* begin
    if (!tx_rst_last && tx_rst_n)
      assume (tx_held >= 6'd32);
  end
`endif

`ifdef CORE_RESET_LENGTH
  // Count the core_clk edges that sample the core reset low
  reg  [5:0] core_held_q = 6'd0;
  wire [5:0] core_held = (core_rst_last ? 6'd0 : core_held_q) + {5'd0, core_edge && !core_rst_last};

  always @($global_clock)
    core_held_q <= (core_held > 6'd32) ? 6'd32 : core_held;

  // Release the core reset only after 32 of them
  always @* begin
    if (!core_rst_last && core_rst_n)
      assume (core_held >= 6'd32);
  end
`endif

`ifdef CLOCK_RATE
  // Keep both clocks at one rate: no more than CLOCK_RATE tx_clk edges between two
  // core_clk edges, since core_clk always runs, and the same the other way while the
  // tx reset is held, since tx_clk must run in its reset
  reg  [1:0] tx_lead_q = 2'd0;
  reg  [1:0] core_lead_q = 2'd0;
  wire [2:0] tx_lead = (core_edge ? 3'd0 : {1'b0, tx_lead_q}) + {2'd0, tx_edge};
  wire [2:0] core_lead = tx_rst_last ? 3'd0 : (tx_edge ? 3'd0 : {1'b0, core_lead_q}) + {2'd0, core_edge};

  always @($global_clock) begin
    tx_lead_q <= tx_lead[1:0];
    core_lead_q <= core_lead[1:0];
  end

  always @* begin
    assume (tx_lead <= `CLOCK_RATE && core_lead <= `CLOCK_RATE);
  end
`endif

`ifdef RESET_OVERLAP
  // Delay the tx reset by the 3 core_clk edges from the core reset pin to the lane,
  // so that both resets are compared as they are at the pins. A release between two
  // core_clk edges counts at the next one, so that a short release still ends an overlap.
  reg [2:0] tx_pin_q = 3'b000;
  reg       tx_high_q = 1'b0;
  wire      tx_high = tx_high_q || tx_rst_last;

  always @($global_clock) begin
    if (core_edge) begin
      tx_pin_q <= {tx_pin_q[1:0], tx_high};
      tx_high_q <= 1'b0;
    end else begin
      tx_high_q <= tx_high;
    end
  end

  // Count the core_clk edges of an overlap of the two resets at the pins
  wire       both = !core_rst_n && !tx_pin_q[2];
  reg        both_last = 1'b1;
  reg  [7:0] both_q = 8'd0;
  wire [7:0] both_edges = (both_last ? both_q : 8'd0) + {7'd0, core_edge && both_last};

  always @($global_clock) begin
    both_last <= both;
    both_q <= (both_edges > `RESET_OVERLAP) ? `RESET_OVERLAP : both_edges;
  end

  // End an overlap only after that many of them
  always @* begin
    if (both_last && !both)
      assume (both_edges >= `RESET_OVERLAP);
  end
`endif

`ifdef FRESH_LEVEL
  // Show the tx reset count and the tx_clk lead, this step's edge included, to the
  // helper invariants of fresh_head
  assign rules_tx_held = tx_held;
  assign rules_tx_lead = tx_lead;
  assign rules_tx_last = tx_rst_last;
`endif

`ifdef CORE_CLOCK_ONLY
  // Toggle core_clk in every step. A unit without tx_clk has no other clock, and the
  // last low step before an edge decides both the clock gate latches and the flops.
  always @* begin
    assume (core_clk != core_clk_last);
  end
`endif

endmodule

// Output check that waits for the reset rules to decide

// Report a difference only after four more core_clk edges. The overlap rule
// looks three edges back on tx_rst_n, so a trace that ends sooner may still break it.
module lane_late_check (
  input core_clk,
  input differ
);

  reg       core_clk_last = 1'b0;
  reg       seen = 1'b0;
  reg [2:0] edges = 3'd0;

  wire core_edge = core_clk && !core_clk_last;

  always @($global_clock) begin
    core_clk_last <= core_clk;
    if (differ)
      seen <= 1'b1;
    if ((seen || differ) && core_edge && edges != 3'd7)
      edges <= edges + 3'd1;
  end

  always @* begin
    assert (!(seen && edges >= 3'd4));
  end

endmodule
