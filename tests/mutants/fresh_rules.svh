// Helper invariants of fresh_head

  // A level assumes the invariants of the levels below it, checks its own and
  // leaves the later ones out
  localparam int FRESH_LEVEL = `FRESH_LEVEL;

  `define FRESH_RULE(level, condition) \
    if (FRESH_LEVEL > (level)) assume (condition); \
    else if (FRESH_LEVEL == (level)) assert (condition);

  function automatic logic [4:0] from_gray(input logic [4:0] gray);
    for (int i = 0; i < 5; i++)
      from_gray[i] = ^(gray >> i);
  endfunction

  // Name the pointers and their copies
  logic [4:0] write_ptr;
  logic [4:0] write_seen;
  logic [4:0] write_held;
  logic [4:0] read_ptr;
  logic [4:0] read_seen;
  logic [4:0] read_held;

  assign write_ptr = `FRESH_FIFO.write_ptr;
  assign write_seen = from_gray(`FRESH_FIFO.u_write_sync.stage1);
  assign write_held = from_gray(`FRESH_FIFO.u_write_sync.stage2);
  assign read_ptr = `FRESH_FIFO.read_ptr;
  assign read_seen = from_gray(`FRESH_FIFO.u_read_sync.stage1);
  assign read_held = from_gray(`FRESH_FIFO.u_read_sync.stage2);

  // Level 1: both pointers keep their Gray copies
  always_comb begin
    `FRESH_RULE(1, `FRESH_FIFO.write_gray == (write_ptr ^ (write_ptr >> 1)))
    `FRESH_RULE(1, `FRESH_FIFO.read_gray == (read_ptr ^ (read_ptr >> 1)))
  end

  // Note a write since the core side last saw the tx reset
  logic quiet;

  always_ff @(posedge core_clk)
    quiet <= !`FRESH_LANE.tx_notice_n || (quiet && !`FRESH_FIFO.written);

  // Level 2: first word after the tx reset, clear request
  always_comb begin
    `FRESH_RULE(2, !(quiet && `FRESH_FIFO.written) || `FRESH_FIFO.write_first)
    `FRESH_RULE(2, `FRESH_FIFO.clear_delay == 3'd0 || !`FRESH_FIFO.clear_notice_n)
    `FRESH_RULE(2, `FRESH_FIFO.clear_delay == 3'd0 || (quiet && !`FRESH_FIFO.write_valid))
  end

  // Start a new era at each clear of a write pointer that is not zero, once every
  // copy has taken the last era. The read pointer takes the era of its write
  // pointer copy whenever it sees the clear notice.
  logic clear;
  logic turn;
  logic era_write;
  logic era_seen;
  logic era_held;
  logic era_read;
  logic era_read_seen;
  logic era_read_held;
  logic settled;

  assign clear = `FRESH_FIFO.clear_delay[1] && !`FRESH_FIFO.core_rst_n;
  assign settled = era_seen == era_write && era_held == era_write && era_read == era_write &&
                   era_read_seen == era_write && era_read_held == era_write;
  assign turn = clear && settled && `FRESH_FIFO.write_ptr != 5'd0;

  always_ff @(posedge core_clk) begin
    if (turn)
      era_write <= !era_write;
    era_read_seen <= era_read;
    era_read_held <= era_read_seen;
  end

  always_ff @(posedge tx_clk) begin
    era_seen <= era_write;
    era_held <= era_seen;
    if (!`FRESH_FIFO.following_n)
      era_read <= era_held;
  end

  logic notice_n;
  logic notice_seen_n;
  logic notice_held_n;

  assign notice_n = `FRESH_FIFO.clear_notice_n;
  assign notice_seen_n = `FRESH_FIFO.u_clear_sync.stage1;
  assign notice_held_n = `FRESH_FIFO.following_n;

  // Level 3: clear notice ahead of the new era
  always_comb begin
    `FRESH_RULE(3, era_seen == era_write || !notice_n)
    `FRESH_RULE(3, !(era_seen == era_write && era_held != era_write && era_read != era_write) ||
                   !notice_seen_n)
    `FRESH_RULE(3, !(era_held == era_write && era_read != era_write) || !notice_held_n)
    `FRESH_RULE(3, settled || !`FRESH_FIFO.written)
  end

  // Keep the last write pointer of the old era
  logic [4:0] old_top;

  always_ff @(posedge core_clk) begin
    if (turn)
      old_top <= write_ptr;
  end

  // Add up the distances along both eras
  logic [4:0] chain_ptr [5];
  logic       chain_new [5];
  logic [7:0] new_span;
  logic [7:0] old_span;
  logic       in_order;
  logic       zeros;

  assign chain_ptr = '{read_held, read_seen, read_ptr, write_held, write_seen};
  assign chain_new = '{era_read_held == era_write, era_read_seen == era_write, era_read == era_write,
                       era_held == era_write, era_seen == era_write};

  always_comb begin
    in_order = 1'b1;
    zeros = 1'b1;
    new_span = 8'd0;
    old_span = 8'd0;
    for (int i = 0; i < 5; i++) begin
      if (chain_new[i] && chain_ptr[i] != 5'd0)
        zeros = 1'b0;
      if (i < 4) begin
        if (chain_new[i] && !chain_new[i + 1])
          in_order = 1'b0;
        if (chain_new[i])
          new_span += 8'(5'(chain_ptr[i + 1] - chain_ptr[i]));
        else if (!chain_new[i + 1])
          old_span += 8'(5'(chain_ptr[i + 1] - chain_ptr[i]));
        else
          old_span += 8'(5'(old_top - chain_ptr[i]));
      end else if (chain_new[i]) begin
        new_span += 8'(5'(write_ptr - chain_ptr[i]));
      end else begin
        old_span += 8'(5'(old_top - chain_ptr[i]));
      end
    end
  end

  // Level 4: pointer order in both eras
  always_comb begin
    `FRESH_RULE(4, in_order && new_span <= 8'd16 && old_span <= 8'd16)
    `FRESH_RULE(4, settled || (write_ptr == 5'd0 && zeros))
  end

  // Count the core_clk edges that sample the tx reset low
  logic [5:0] core_seen;

  always_ff @(posedge core_clk)
    core_seen <= tx_rst_n ? 6'd0 : (core_seen == 6'd63 ? 6'd63 : core_seen + 6'd1);

  // Measure what the read side still has to drain: the words behind the write
  // pointer of its era, and the steps its copies lag. A read pointer left in the
  // old era counts nothing once the copy it follows has taken the new era.
  logic [5:0] backlog;
  logic [4:0] old_lag;

  assign old_lag = era_seen != era_write && write_seen != old_top ? 5'd2 :
                   (write_held != old_top ? 5'd1 : 5'd0);

  always_comb begin
    if (era_read == era_write)
      backlog = 6'(5'(write_ptr - read_ptr)) +
                (write_seen != write_ptr ? 6'd2 : (write_held != write_ptr ? 6'd1 : 6'd0));
    else if (era_held == era_write)
      backlog = 6'd0;
    else
      backlog = 6'(5'(old_top - read_ptr)) + 6'(old_lag);
  end

  // Level 5: drain in the tx reset
  always_comb begin
    `FRESH_RULE(5, 8'(rules_tx_held) <= 8'(2 * core_seen) + 8'(rules_tx_lead))
    `FRESH_RULE(5, core_seen < 6'd1 || !`FRESH_LANE.u_tx_notice_sync.stage1)
    `FRESH_RULE(5, core_seen < 6'd2 || !`FRESH_LANE.tx_notice_n)
    `FRESH_RULE(5, rules_tx_held < 6'd1 || !`FRESH_LANE.u_tx_reset_sync.stage1)
    `FRESH_RULE(5, rules_tx_held < 6'd2 || !`FRESH_LANE.tx_reset_n)
    `FRESH_RULE(5, rules_tx_held <= 6'd33)
    `FRESH_RULE(5, !(rules_tx_last && !`FRESH_LANE.u_tx_reset_sync.stage1 && `FRESH_LANE.tx_reset_n))
    `FRESH_RULE(5, !(core_seen >= 6'd2 && rules_tx_held >= 6'd2) ||
                   backlog == 6'd0 || 7'(backlog) + 7'(rules_tx_held) <= 7'd26)
  end

  // Level 6: read pointer from the release to the first word. A read pointer of
  // the old era whose copy has taken the new era is left out, since the clear
  // notice clears it at the next tx_clk edge.
  logic [4:0] read_top;
  logic       release_n;

  assign read_top = era_read == era_write ? write_ptr : old_top;
  assign release_n = `FRESH_LANE.tx_reset_n || !(`FRESH_LANE.u_tx_reset_sync.stage1 || rules_tx_last);

  always_comb begin
    `FRESH_RULE(6, core_seen < 6'd3 || quiet)
    `FRESH_RULE(6, settled || quiet)
    `FRESH_RULE(6, !(fresh && `FRESH_FIFO.tx_rst_n && era_held == era_read) ||
                   read_ptr == read_top || `FRESH_FIFO.head_first)
    `FRESH_RULE(6, !(fresh && `FRESH_FIFO.tx_rst_n) || read_ptr != read_top || quiet)
    `FRESH_RULE(6, release_n || era_held != era_read || read_ptr == write_held)
    `FRESH_RULE(6, release_n || `FRESH_LANE.u_tx_reset_sync.stage1 || era_seen != era_read ||
                   read_ptr == write_seen)
    `FRESH_RULE(6, release_n || era_held != era_read || read_ptr == read_top || `FRESH_FIFO.head_first)
    `FRESH_RULE(6, release_n || read_ptr != read_top || quiet)
  end
