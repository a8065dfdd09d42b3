// Flash sequencer

module stb_flash_sequencer #(
  parameter int ORDER_COUNT = stb_pkg::ORDER_COUNT
) (
  input  logic                         core_clk,
  input  logic                         core_reset_n,
  input  logic                         core_synced_n,

  input  logic                         entry_valid,
  input  logic                         entry_first,
  output logic                         entry_take,
  output logic [1:0]                   load,
  output logic                         load_first,
  output logic                         load_last,
  output logic [1:0]                   load_slot,

  output logic [1:0]                   bank_enable,
  output logic [1:0]                   bank_write,
  output logic [1:0][7:0]              bank_address,
  output logic                         read_first,

  input  logic                         total_stored,
  input  logic [1:0]                   total_slot,
  input  logic [3:0][3:0][11:0]        slot_quotient,
  input  logic [3:0][16:0]             slot_total,

  input  logic [11:0]                  margin,
  input  logic [8*ORDER_COUNT-1:0]     orders,
  output logic [7:0]                   slot_states,

  input  logic                         flash_go,
  output logic                         flash_rdy,
  output logic                         flash_last,

  output logic [3:0][11:0]             pb_ceiling,
  output logic [3:0][8*ORDER_COUNT-1:0] cfg_orders,
  output logic [16:0]                  check_total
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] READY = 2'd2;
  localparam logic [1:0] PLAYING = 2'd3;

  logic [3:0][1:0] state;
  logic [1:0]      fill_slot;
  logic            filling;
  logic [6:0]      fill_word;
  logic [1:0]      play_slot;
  logic [1:0]      read_slot;
  logic            playing;
  logic            pending;
  logic [7:0]      step;
  logic [1:0]      hold_pending;
  logic [1:0][7:0] hold_address;

  logic [3:0][1:0] state_next;
  logic [1:0]      fill_slot_next;
  logic            filling_next;
  logic [6:0]      fill_word_next;
  logic [1:0]      play_slot_next;
  logic [1:0]      read_slot_next;
  logic            playing_next;
  logic            pending_next;
  logic [7:0]      step_next;
  logic [1:0]      hold_pending_next;

  logic            accept;
  logic            idle_start;
  logic            flash_end;
  logic            step_read;
  logic            last_read;
  logic            target_bank;
  logic            word_wanted;
  logic            start_blocked;
  logic [1:0]      read_now;
  logic [7:0]      read_address;
  logic [1:0]      write_now;
  logic            slot_ready_here;
  logic            slot_ready_after;
  logic            ready_without_accept;
  logic            ready_after_accept;

  logic            snapshot_enable;
  logic [1:0]      snapshot_slot;
  logic [3:0][11:0] snapshot_quotient;
  logic [11:0]     snapshot_margin;
  logic [8*ORDER_COUNT-1:0] snapshot_orders;
  logic [1:0]      first_pipe;
  logic [8:0]      last_pipe;

  // Decide on the intake head entry
  assign target_bank = entry_first ? 1'b0 : fill_word[0];
  assign word_wanted = entry_first || filling;
  assign start_blocked = entry_first && !filling && state[fill_slot] != FREE;

  // Take no entry once the reset synchronizer shows the reset. An entry whose
  // pointer crossed after core_rst_n fell is then left for after the reset.
  always_comb begin
    entry_take = 1'b0;
    load = 2'b00;

    if (core_reset_n && core_synced_n && entry_valid) begin
      if (!word_wanted) begin
        entry_take = 1'b1;
      end else if (!start_blocked && !hold_pending[target_bank]) begin
        entry_take = 1'b1;
        load[target_bank] = 1'b1;
      end
    end
  end

  assign load_first = entry_first;
  assign load_last = !entry_first && fill_word == 7'd127;
  assign load_slot = fill_slot;

  // Schedule the lockstep reads, word w two cycles after word w - 1
  assign accept = flash_go && flash_rdy;
  assign idle_start = accept && !playing;
  assign flash_end = playing && step == 8'd255;
  assign step_read = playing && !step[0];
  assign last_read = step_read && step[7:1] == 7'd127;

  always_comb begin
    read_now = 2'b00;
    read_address = {play_slot, 6'd0};

    if (idle_start) begin
      read_now[0] = 1'b1;
    end else if (step_read) begin
      read_now[step[1]] = 1'b1;
      read_address = {read_slot, step[7:2]};
    end
  end

  // Give reads priority, a held write takes the next free cycle of its bank
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      write_now[bank] = hold_pending[bank] && !read_now[bank];
      bank_enable[bank] = read_now[bank] || write_now[bank];
      bank_write[bank] = write_now[bank];
      bank_address[bank] = read_now[bank] ? read_address : hold_address[bank];
    end
  end

  assign read_first = read_now != 2'b00 && (idle_start || step[7:1] == 7'd0);

  // Track slots, filling and playing
  always_comb begin
    state_next = state;
    fill_slot_next = fill_slot;
    filling_next = filling;
    fill_word_next = fill_word;
    play_slot_next = play_slot;
    read_slot_next = read_slot;
    playing_next = playing;
    pending_next = pending;
    step_next = step;
    hold_pending_next = (hold_pending & ~write_now) | load;

    if (load != 2'b00) begin
      if (entry_first) begin
        if (!filling)
          state_next[fill_slot] = FILLING;
        filling_next = 1'b1;
        fill_word_next = 7'd1;
      end else begin
        fill_word_next = fill_word + 7'd1;
        if (fill_word == 7'd127) begin
          filling_next = 1'b0;
          fill_slot_next = fill_slot + 2'd1;
        end
      end
    end

    if (total_stored)
      state_next[total_slot] = READY;

    if (playing)
      step_next = step + 8'd1;

    if (flash_end)
      state_next[read_slot] = FREE;

    if (idle_start) begin
      playing_next = 1'b1;
      step_next = 8'd1;
      read_slot_next = play_slot;
      state_next[play_slot] = PLAYING;
      play_slot_next = play_slot + 2'd1;
    end else if (accept && flash_end) begin
      read_slot_next = play_slot;
      state_next[play_slot] = PLAYING;
      play_slot_next = play_slot + 2'd1;
    end else if (accept) begin
      pending_next = 1'b1;
      play_slot_next = play_slot + 2'd1;
    end else if (flash_end && pending) begin
      pending_next = 1'b0;
      read_slot_next = read_slot + 2'd1;
      state_next[read_slot + 2'd1] = PLAYING;
    end else if (flash_end) begin
      playing_next = 1'b0;
    end
  end

  // Prepare flash_rdy for both outcomes, so flash_go only selects at the end.
  // flash_rdy falls one edge before the reset branch, so no flash_go is taken
  // at the edge at which the sequencer's registers are reset.
  assign slot_ready_here = state[play_slot] == READY || (total_stored && total_slot == play_slot);
  assign slot_ready_after = state[play_slot + 2'd1] == READY || (total_stored && total_slot == play_slot + 2'd1);
  assign ready_without_accept = slot_ready_here && !(pending && !flash_end);
  assign ready_after_accept = slot_ready_after && !(playing && !flash_end);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      state <= '0;
      fill_slot <= '0;
      filling <= 1'b0;
      fill_word <= '0;
      play_slot <= '0;
      read_slot <= '0;
      playing <= 1'b0;
      pending <= 1'b0;
      step <= '0;
      hold_pending <= '0;
      flash_rdy <= 1'b0;
    end else begin
      state <= state_next;
      fill_slot <= fill_slot_next;
      filling <= filling_next;
      fill_word <= fill_word_next;
      play_slot <= play_slot_next;
      read_slot <= read_slot_next;
      playing <= playing_next;
      pending <= pending_next;
      step <= step_next;
      hold_pending <= hold_pending_next;
      flash_rdy <= core_synced_n && (accept ? ready_after_accept : ready_without_accept);
    end
  end

  // Keep the address of each held write
  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (load[bank])
        hold_address[bank] <= {fill_slot, (entry_first ? 6'd0 : fill_word[6:1])};
    end
  end

  assign slot_states = state;

  // Take the settings in the cycle of the first read, before a write of that cycle
  assign snapshot_enable = !playing || step == 8'd0;
  assign snapshot_slot = playing ? read_slot : play_slot;

  always_ff @(posedge core_clk) begin
    if (snapshot_enable) begin
      snapshot_quotient <= slot_quotient[snapshot_slot];
      snapshot_margin <= margin;
      snapshot_orders <= orders;
    end
  end

  // Present ceiling and orders to the lanes with the first word
  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      first_pipe <= '0;
    else
      first_pipe <= {first_pipe[0], read_first};
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [12:0] ceiling_sum;

    assign ceiling_sum = 13'(snapshot_quotient[lane]) + 13'(snapshot_margin);

    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        pb_ceiling[lane] <= '0;
        cfg_orders[lane] <= '0;
      end else if (first_pipe[1]) begin
        pb_ceiling[lane] <= ceiling_sum[12] ? 12'd4095 : ceiling_sum[11:0];
        cfg_orders[lane] <= snapshot_orders;
      end
    end
  end

  // Keep the totals of the playing slot for the column check
  always_ff @(posedge core_clk) begin
    if (last_read)
      check_total <= slot_total[read_slot];
  end

  // Pulse flash_last at edge 8 of word 127
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      last_pipe <= '0;
      flash_last <= 1'b0;
    end else begin
      last_pipe <= {last_pipe[7:0], last_read};
      flash_last <= last_pipe[8];
    end
  end

endmodule
