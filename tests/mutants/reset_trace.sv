// Reset sequence of a tx reset right after a core reset

// Read with the Verilog frontend and -formal, like the reset rules. The sequence is
// fixed but for the cycles in which the core reset starts and ends and the tx reset
// falls and rises, which the solver picks within the windows below.
`ifdef TRACE_WORDS
module lane_reset_trace (
  input core_clk,
  input core_rst_n,
  input tx_clk,
  input tx_rst_n,
  input pb_valid,
  input pb_first
);

  // Count the core_clk edges, this step's included, so that the inputs change with
  // the edge as registers of the top would
  reg       core_clk_last = 1'b0;
  reg [8:0] edges_q = 9'd0;
  wire      core_edge = core_clk && !core_clk_last;
  wire [8:0] edges = edges_q + {8'd0, core_edge && edges_q != 9'd511};

  always @($global_clock) begin
    core_clk_last <= core_clk;
    edges_q <= edges;
  end

  // Run both clocks from one source
  always @* begin
    assume (core_clk == tx_clk && core_clk != core_clk_last);
  end

  // Place the words: flash A of TRACE_WORDS words, then with TRACE_SECOND the first
  // word of flash B, and flash C of six words after both resets
  localparam [8:0] RELEASE = 9'd162;
  localparam [8:0] A_START = RELEASE + 9'd4;
  localparam [8:0] LAST = A_START + 9'd2 * (`TRACE_WORDS - 1 + `TRACE_SECOND);
  localparam [8:0] C_START = LAST + 9'd110;

  wire a_word = edges >= A_START && edges < A_START + 9'd2 * `TRACE_WORDS && !edges[0];
  wire b_word = `TRACE_SECOND && edges == LAST;
  wire c_word = edges >= C_START && edges < C_START + 9'd12 && !edges[0];

  always @* begin
    assume (pb_valid == (a_word || b_word || c_word));
    if (pb_valid)
      assume (pb_first == (edges == A_START || b_word || edges == C_START));
  end

  // Keep the tx reset released once it has risen
  reg tx_up = 1'b0;

  always @($global_clock) begin
    if (edges >= LAST + 9'd62 && tx_rst_n)
      tx_up <= 1'b1;
  end

  // Hold both resets at power-up, start the core reset in time to cut the last word,
  // and start the tx reset near the end of the core reset
  always @* begin
    if (edges < RELEASE) begin
      assume (!core_rst_n && !tx_rst_n);
    end else begin
      if (edges <= LAST || edges >= LAST + 9'd40)
        assume (core_rst_n);
      else if (edges >= LAST + 9'd6 && edges < LAST + 9'd34)
        assume (!core_rst_n);
      if (edges < LAST + 9'd30 || tx_up)
        assume (tx_rst_n);
      else if (edges >= LAST + 9'd44 && edges < LAST + 9'd62)
        assume (!tx_rst_n);
    end
  end

endmodule
`endif
