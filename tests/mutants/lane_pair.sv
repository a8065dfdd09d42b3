// Lane and mutant side by side

module lane_pair (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic [63:0] pb_word,
  input  logic [63:0] pb_word_other,
  input  logic        pb_valid,
  input  logic        pb_first,
  input  logic [11:0] pb_ceiling,
  input  logic [47:0] cfg_orders,
  input  logic        scan_en,
  input  logic [2:0]  scan_in
);

  // Feed the mutant another word outside pb_valid when the top may do so
  logic [63:0] gate_word;

`ifdef WORD_WHEN_VALID
  assign gate_word = pb_word_other;

  always_comb begin
    if (pb_valid)
      assume (pb_word_other == pb_word);
  end
`else
  assign gate_word = pb_word;
`endif

  // Place both lanes
  logic [191:0] gold_tick;
  logic         gold_prof;
  logic         gold_status;
  logic [127:0] gold_data;
  logic         gold_valid;
  logic         gold_first;
  logic [2:0]   gold_scan;
  logic [191:0] gate_tick;
  logic         gate_prof;
  logic         gate_status;
  logic [127:0] gate_data;
  logic         gate_valid;
  logic         gate_first;
  logic [2:0]   gate_scan;

  stb_lane gold (
    .core_clk, .core_rst_n, .tx_clk, .tx_rst_n, .pb_word, .pb_valid, .pb_first,
    .pb_ceiling, .cfg_orders, .prof_tick(gold_tick), .prof_valid(gold_prof),
    .lane_status(gold_status), .pat_data(gold_data), .pat_valid(gold_valid),
    .pat_first(gold_first), .scan_en, .scan_in, .scan_out(gold_scan)
  );

  stb_lane_mutant gate (
    .core_clk, .core_rst_n, .tx_clk, .tx_rst_n, .pb_word(gate_word), .pb_valid, .pb_first,
    .pb_ceiling, .cfg_orders, .prof_tick(gate_tick), .prof_valid(gate_prof),
    .lane_status(gate_status), .pat_data(gate_data), .pat_valid(gate_valid),
    .pat_first(gate_first), .scan_en, .scan_in, .scan_out(gate_scan)
  );

  // Compare every output bit in every step
  logic differ;

  assign differ = {gold_tick, gold_prof, gold_status, gold_data, gold_valid, gold_first, gold_scan} !=
                  {gate_tick, gate_prof, gate_status, gate_data, gate_valid, gate_first, gate_scan};

`ifdef LATE_CHECK
  lane_late_check u_late_check (.*);
`elsif NO_COMPARE
`else
  always_comb begin
    assert (!differ);
  end
`endif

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

`ifdef FRESH_LEVEL
  // Counters of the reset rules, which the helpers of fresh_head read
  logic [5:0] rules_tx_held;
  logic [2:0] rules_tx_lead;
  logic       rules_tx_last;

`endif
  lane_reset_rules u_reset_rules (.*);

`ifdef TRACE_WORDS
  lane_reset_trace u_reset_trace (.*);
`endif

`ifdef PIPE_HELPERS
  // Keep the valid bits and the input stage of both lanes together
  always_comb begin
    assert ({gold.core_reset_n, gold.even_valid, gold.odd_valid, gold.load_valid, gold.pick_valid,
             gold.write_valid, gold.prof_valid} ==
            {gate.core_reset_n, gate.even_valid, gate.odd_valid, gate.load_valid, gate.pick_valid,
             gate.write_valid, gate.prof_valid});
    assert ({gold.u_input.first_q, gold.u_input.index_q, gold.u_input.ceiling, gold.u_input.orders} ==
            {gate.u_input.first_q, gate.u_input.index_q, gate.u_input.ceiling, gate.u_input.orders});
    assert (gold.u_profile.profile_q == gate.u_profile.profile_q);
  end

  // Match each stage while it holds a valid group
  always_comb begin
    if (gold.even_valid || gold.odd_valid)
      assert (gold.u_input.word_q == gate.u_input.word_q);
    if (gold.load_valid) begin
      assert ({gold.u_tracker.first_q, gold.u_tracker.count_q, gold.u_tracker.count_hot_q,
               gold.u_tracker.ceiling_q, gold.u_tracker.ceiling_therm_q, gold.u_tracker.ceiling_upper_q,
               gold.u_tracker.fallback_q, gold.load_last, gold.u_expander.load_bits} ==
              {gate.u_tracker.first_q, gate.u_tracker.count_q, gate.u_tracker.count_hot_q,
               gate.u_tracker.ceiling_q, gate.u_tracker.ceiling_therm_q, gate.u_tracker.ceiling_upper_q,
               gate.u_tracker.fallback_q, gate.load_last, gate.u_expander.load_bits});
      assert (gold.u_tracker.order_plane_q == gate.u_tracker.order_plane_q);
    end
    if (gold.pick_valid) begin
      assert ({gold.u_tracker.head_q, gold.u_tracker.therm_q, gold.u_tracker.plane_q,
               gold.u_tracker.pick_first, gold.u_tracker.pick_ceiling, gold.pick_last,
               gold.u_expander.pick_bits} ==
              {gate.u_tracker.head_q, gate.u_tracker.therm_q, gate.u_tracker.plane_q,
               gate.u_tracker.pick_first, gate.u_tracker.pick_ceiling, gate.pick_last,
               gate.u_expander.pick_bits});
    end
    if (gold.write_valid)
      assert ({gold.u_expander.pattern, gold.u_expander.pattern_first} ==
              {gate.u_expander.pattern, gate.u_expander.pattern_first});
  end

  // Follow group 0 of a flash with its groups in consecutive cycles
  always_comb begin
    if (gold.load_valid && !gold.u_tracker.first_q)
      assert (gold.pick_valid);
  end
`endif

`ifdef TRACKER_LINK
  `define PAIR_LINK
`endif
`ifdef THERM_LINK
  `define PAIR_LINK
`endif

`ifdef PAIR_LINK
  // Compare the registers that the tracker's step logic reads. Group 0 reads neither
  // the headroom nor the thermometers, as tracker_first shows.
  logic link;

  assign link = {gold.u_tracker.first_q, gold.u_tracker.count_q, gold.u_tracker.count_hot_q,
                 gold.u_tracker.ceiling_q, gold.u_tracker.ceiling_therm_q,
                 gold.u_tracker.ceiling_upper_q, gold.u_tracker.fallback_q} ==
                {gate.u_tracker.first_q, gate.u_tracker.count_q, gate.u_tracker.count_hot_q,
                 gate.u_tracker.ceiling_q, gate.u_tracker.ceiling_therm_q,
                 gate.u_tracker.ceiling_upper_q, gate.u_tracker.fallback_q} &&
                gold.u_tracker.order_plane_q == gate.u_tracker.order_plane_q &&
                (gold.u_tracker.first_q ||
                 {gold.u_tracker.head_q, gold.u_tracker.therm_q} == {gate.u_tracker.head_q, gate.u_tracker.therm_q});

`ifdef TRACKER_LINK
  // Step both tracker models alike from equal registers
  always_comb begin
    if (link)
      assume ({gold.u_tracker.head_free, gold.u_tracker.therm_free, gold.u_tracker.plane_free} ==
              {gate.u_tracker.head_free, gate.u_tracker.therm_free, gate.u_tracker.plane_free});
  end
`endif
`endif

`ifdef THERM_HELPERS
  // Carry each group's word index and half beside the tracker
  logic [6:0] load_index;
  logic       load_odd;
  logic       load_word_first;
  logic [6:0] pick_index;
  logic       pick_odd;

  always_ff @(posedge gold.pipe_clk) begin
    load_index <= gold.u_input.index_q;
    load_odd <= gold.odd_valid;
    load_word_first <= gold.u_input.first_q;
    pick_index <= load_index;
    pick_odd <= load_odd;
  end

  // Number the words of a flash without a wrap
  always_comb begin
    if (gold.even_valid || gold.odd_valid) begin
      assert (gold.u_input.index_q == u_flash_rules.words);
      if (!gold.u_input.first_q)
        assert (gold.u_input.index_q != 7'd0);
    end
    if (gold.load_valid) begin
      assert (load_word_first == (load_index == 7'd0));
      if (gold.u_tracker.first_q)
        assert (load_word_first && !load_odd);
      else if (load_odd)
        assert (load_index == pick_index && !pick_odd);
      else
        assert (load_index == pick_index + 7'd1 && pick_odd);
    end
  end

  // Keep the counts one-hot and the ceiling's thermometer exact
  always_comb begin
    if (gold.load_valid) begin
      for (int p = 0; p < 4; p++) begin
        assert (gold.u_tracker.count_q[p] <= 4'd8);
        assert (gold.u_tracker.count_hot_q[p] == 9'(1 << gold.u_tracker.count_q[p]));
      end
      for (int i = 0; i < 16; i++)
        assert (gold.u_tracker.ceiling_therm_q[i] ==
                (signed'({1'b0, gold.u_tracker.ceiling_q}) >= 13'(i - 7)));
      for (int i = 0; i < 8; i++)
        assert (gold.u_tracker.ceiling_upper_q[i] == (gold.u_tracker.ceiling_q >= 12'(i + 9)));
    end
  end

  // Keep every tick's thermometer monotonic, set at 8 when the headroom is, and the
  // headroom above minus 8 per group placed, so that it never wraps
  logic [13:0] placed;

  assign placed = {3'd0, pick_index, pick_odd, 3'd0} + 14'd8;

  always_comb begin
    if (gold.pick_valid) begin
      for (int t = 0; t < 15; t++) begin
        if (t != 7) begin
          assert ((gold.u_tracker.therm_q[t] & (gold.u_tracker.therm_q[t] + 16'd1)) == 16'd0);
          if (signed'(gold.u_tracker.head_q[t]) >= 13'sd8)
            assert (gold.u_tracker.therm_q[t][15]);
          assert (!(({gold.u_tracker.head_q[t][12], gold.u_tracker.head_q[t]} + placed) >> 13));
        end
      end
    end
  end
`endif

`ifdef THERM_LINK
  // Check the lane tracker's registers as tracker_step and tracker_bound take them
  logic [7:0] group;
  logic [7:0] next_group;
  logic       fit;
  logic       bounded;

  assign group = {pick_index, pick_odd};
  assign next_group = gold.u_tracker.first_q ? 8'd0 : group + 8'd1;

  always_comb begin
    fit = 1'b1;
    bounded = 1'b1;
    for (int p = 0; p < 4; p++) begin
      if (gold.u_tracker.count_q[p] > 4'd8 ||
          gold.u_tracker.count_hot_q[p] != 9'(1 << gold.u_tracker.count_q[p]))
        fit = 1'b0;
    end
    for (int i = 0; i < 16; i++) begin
      if (gold.u_tracker.ceiling_therm_q[i] != (signed'({1'b0, gold.u_tracker.ceiling_q}) >= 13'(i - 7)))
        fit = 1'b0;
    end
    for (int i = 0; i < 8; i++) begin
      if (gold.u_tracker.ceiling_upper_q[i] != (gold.u_tracker.ceiling_q >= 12'(i + 9)))
        fit = 1'b0;
    end
    if (!gold.u_tracker.first_q) begin
      if (group == 8'd255)
        bounded = 1'b0;
      for (int t = 0; t < 15; t++) begin
        if (t != 7) begin
          if ((gold.u_tracker.therm_q[t] & (gold.u_tracker.therm_q[t] + 16'd1)) != 16'd0)
            fit = 1'b0;
          if (signed'(gold.u_tracker.head_q[t]) >= 13'sd8 && !gold.u_tracker.therm_q[t][15])
            fit = 1'b0;
          if (signed'(gold.u_tracker.head_q[t]) < -13'sd4088)
            fit = 1'b0;
          if (({gold.u_tracker.head_q[t][12], gold.u_tracker.head_q[t]} + {2'd0, 9'(group) + 9'd1, 3'd0}) >> 13)
            bounded = 1'b0;
        end
      end
    end
  end

  // Step the mutant's tracker as the lane's where tracker_step shows them equal
  always_comb begin
    if (link && fit)
      assume ({gold.u_tracker.head_free, gold.u_tracker.therm_free, gold.u_tracker.plane_free} ==
              {gate.u_tracker.head_free, gate.u_tracker.therm_free, gate.u_tracker.plane_free});
  end

  // Keep the thermometers and the headroom bound where tracker_bound shows them kept
  always_comb begin
    if (fit && bounded) begin
      for (int t = 0; t < 15; t++) begin
        if (t != 7) begin
          assume ((gold.u_tracker.therm_free[t] & (gold.u_tracker.therm_free[t] + 16'd1)) == 16'd0);
          assume (!(signed'(gold.u_tracker.head_free[t]) >= 13'sd8) || gold.u_tracker.therm_free[t][15]);
          assume (!(({gold.u_tracker.head_free[t][12], gold.u_tracker.head_free[t]} +
                     {2'd0, 9'(next_group) + 9'd1, 3'd0}) >> 13));
        end
      end
    end
  end
`endif

`ifdef FRESH_HEAD
  `define FRESH_WATCH
`endif
`ifdef FRESH_ASSUMED
  `define FRESH_WATCH
`endif
`ifdef FRESH_LEVEL
  `define FRESH_WATCH
`endif

`ifdef FRESH_WATCH
`ifdef FRESH_ON_GATE
  `define FRESH_LANE gate
  `define FRESH_FIFO gate.u_pattern_fifo
`else
  `define FRESH_LANE gold
  `define FRESH_FIFO gold.u_pattern_fifo
`endif

  // Note each tx_clk reset of the lane until a first word stands at the head
  logic fresh;
  logic stray_pop;

  always_ff @(posedge tx_clk) begin
    if (!`FRESH_FIFO.tx_rst_n)
      fresh <= 1'b1;
    else if (`FRESH_FIFO.present && `FRESH_FIFO.head_first)
      fresh <= 1'b0;
  end

  // A word that is not first may leave the head outside the reset only once a
  // first word has stood there since the reset
  assign stray_pop = fresh && `FRESH_FIFO.tx_rst_n && `FRESH_FIFO.present &&
                     `FRESH_FIFO.following_n && !`FRESH_FIFO.head_first;

`ifdef FRESH_HEAD
  always_comb begin
    assert (!stray_pop);
  end
`elsif FRESH_ASSUMED
  always_comb begin
    assume (!stray_pop);
  end
`endif
`endif

`ifdef FRESH_LEVEL
`include "fresh_rules.svh"
`endif

`ifdef FRESH_LINK
  // Let the two FIFOs differ in sending only between a tx_clk reset and the next first word
  always_comb begin
    assert (gold.u_pattern_fifo.sending == gate.u_pattern_fifo.sending || fresh);
  end
`endif

endmodule
