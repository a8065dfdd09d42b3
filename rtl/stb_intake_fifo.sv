// Intake FIFO

module stb_intake_fifo (
  input  logic         rast_clk,
  input  logic         rast_reset_n,
  input  logic         core_reset_notice,
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic [255:0] dose_data,
  input  logic         dose_valid,
  output logic         dose_ready,
  output logic         entry_valid,
  output logic         entry_first,
  output logic [255:0] entry_data,
  input  logic         entry_take
);

  logic [2:0] write_binary;
  logic [2:0] write_gray;
  logic [2:0] write_gray_synced;
  logic [2:0] read_binary;
  logic [2:0] read_gray;
  logic [2:0] read_gray_synced;
  logic [6:0] transfer_count;
  logic [3:0] first_bits;
  logic [3:0] entry_enable;
  logic       full;
  logic       accept;
  logic [2:0] write_next;
  logic [2:0] read_next;

  // Clear the write pointer only when both sides are in reset. The clear comes
  // two cycles after the request, and the notice to the read side stands from
  // the request until two cycles after the last clear, so that the read side
  // sees the notice before and after the pointer it follows changes.
  logic       clear_request;
  logic [2:0] clear_delay;
  logic       clear_notice_n;

  assign clear_request = !rast_reset_n && core_reset_notice;

  always_ff @(posedge rast_clk) begin
    clear_delay <= {clear_delay[1:0], clear_request};
    clear_notice_n <= !(clear_request || clear_delay != 3'd0);
  end

  // Compute full straight from the synchronizer output
  assign full = write_gray == {~read_gray_synced[2:1], read_gray_synced[0]};
  assign dose_ready = !full && rast_reset_n && !core_reset_notice;
  assign accept = dose_valid && dose_ready;
  assign write_next = write_binary + 3'd1;

  // Advance the write pointer. A clear falls only while the rast domain is still
  // in its reset, so it never meets a transfer accepted after the reset ends.
  always_ff @(posedge rast_clk) begin
    if (clear_delay[1] && !rast_reset_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (accept) begin
      write_binary <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // Count transfers of a flash
  always_ff @(posedge rast_clk) begin
    if (!rast_reset_n)
      transfer_count <= '0;
    else if (accept)
      transfer_count <= transfer_count + 7'd1;
  end

  // Mark the first transfer of a flash, cleared with the pointers
  always_ff @(posedge rast_clk) begin
    if (clear_delay[1] && !rast_reset_n)
      first_bits <= '0;
    else if (accept)
      first_bits[write_binary[1:0]] <= transfer_count == 7'd0;
  end

  // Open the gate of the entry at the write pointer on a write. In reset it opens
  // only while that entry is free, because a rast reset alone keeps the entries.
  for (genvar e = 0; e < 4; e++) begin : g_enable
    assign entry_enable[e] = write_binary[1:0] == e && (accept || (!rast_reset_n && !full));
  end

  // Store the lane slices
  for (genvar lane = 0; lane < 4; lane++) begin : g_slice
    stb_intake_slice u_slice (
      .rast_clk(rast_clk),
      .scan_en(scan_en),
      .entry_enable(entry_enable),
      .write_data(dose_data[64*lane +: 64]),
      .read_index(read_binary[1:0]),
      .read_data(entry_data[64*lane +: 64])
    );
  end

  // Cross the pointers and the clear notice
  logic following_n;

  stb_sync #(.WIDTH(3)) u_read_sync (
    .clk(rast_clk),
    .d(read_gray),
    .q(read_gray_synced)
  );

  stb_sync #(.WIDTH(3)) u_write_sync (
    .clk(core_clk),
    .d(write_gray),
    .q(write_gray_synced)
  );

  stb_sync u_clear_sync (
    .clk(core_clk),
    .d(clear_notice_n),
    .q(following_n)
  );

  // Read the head entry as soon as its pointer arrives, and none while
  // following a write pointer clear
  assign entry_valid = following_n && read_gray != write_gray_synced;
  assign entry_first = first_bits[read_binary[1:0]];
  assign read_next = read_binary + 3'd1;

  // Never clear the read pointer alone: clear it while the notice stands and the
  // synchronized write pointer shows the clear, so both pointers agree in any
  // order of the two resets. A transfer accepted after the clear is kept.
  always_ff @(posedge core_clk) begin
    if (!following_n && write_gray_synced == 3'd0) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (entry_take) begin
      read_binary <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

endmodule
