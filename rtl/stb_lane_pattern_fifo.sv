// Lane pattern FIFO

module stb_lane_pattern_fifo (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         tx_notice_n,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [127:0] write_pattern,
  input  logic         write_first,
  output logic         written,
  output logic         dropped,
  output logic         drop_pulse,
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  output logic [127:0] pat_data,
  output logic         pat_valid,
  output logic         pat_first
);

  localparam int DEPTH = 16;

  // Bring the read pointer into the core domain
  logic [4:0] write_ptr;
  logic [4:0] write_gray;
  logic [4:0] read_gray;
  logic [4:0] read_gray_core;

  stb_sync #(.WIDTH(5)) u_read_sync (
    .clk(core_clk),
    .d(read_gray),
    .q(read_gray_core)
  );

  // Drop while full, while the tx side is in reset, or until the next first word
  logic full;
  logic dropping;

  assign full = write_gray == {~read_gray_core[4:3], read_gray_core[2:0]};
  assign dropped = write_valid & (full | ~tx_notice_n | (dropping & ~write_first));
  assign written = write_valid & ~dropped;

  // Clear the write pointer only when both sides are in reset. The clear comes
  // two cycles after the request, and the notice to the read side stands from
  // the request until two cycles after the last clear, so that the read side
  // sees the notice before and after the pointer it follows changes.
  logic       clear_request;
  logic [2:0] clear_delay;
  logic       clear_notice_n;
  logic [4:0] write_next;

  assign clear_request = !core_rst_n && !tx_notice_n;
  assign write_next = write_ptr + 5'd1;

  always_ff @(posedge core_clk) begin
    clear_delay <= {clear_delay[1:0], clear_request};
    clear_notice_n <= !(clear_request || clear_delay != 3'd0);
  end

  // Let a clear fall only while the core side is still in its reset
  always_ff @(posedge core_clk) begin
    if (clear_delay[1] && !core_rst_n) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (written) begin
      write_ptr <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // Keep dropping until a first word is written
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      dropping <= 1'b0;
      drop_pulse <= 1'b0;
    end else begin
      dropping <= dropped | (dropping & ~written);
      drop_pulse <= dropped;
    end
  end

  // Write each entry on its own gated clock. The entries hold no reset, so their
  // enables leave the reset out, and a core reset keeps the words that are still to be sent.
  logic [DEPTH-1:0][128:0] entry;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    stb_clock_gate u_gate (
      .clk(core_clk),
      .enable(written & (write_ptr[3:0] == 4'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [128:0] word;

    always_ff @(posedge entry_clk)
      word <= {write_first, write_pattern};

    assign entry[i] = word;
  end

  // Bring the write pointer and the clear notice into the tx domain
  logic [4:0] write_gray_tx;
  logic [4:0] write_ptr_tx;
  logic [4:0] read_ptr;
  logic       following_n;

  stb_sync #(.WIDTH(5)) u_write_sync (
    .clk(tx_clk),
    .d(write_gray),
    .q(write_gray_tx)
  );

  stb_sync u_clear_sync (
    .clk(tx_clk),
    .d(clear_notice_n),
    .q(following_n)
  );

  always_comb begin
    for (int i = 0; i < 5; i++)
      write_ptr_tx[i] = ^(write_gray_tx >> i);
  end

  // Look at the head word and the fill level
  logic [4:0]   level;
  logic         present;
  logic         enough;
  logic [128:0] head;
  logic         head_first;

  assign level = write_ptr_tx - read_ptr;
  assign present = level != 5'd0;
  assign enough = level >= 5'd4;
  assign head = entry[read_ptr[3:0]];
  assign head_first = head[128];

  // Send a flash once four words are in, discard strays, drain in reset, and
  // send nothing while following a write pointer clear
  logic sending;
  logic pop;
  logic send;

  always_comb begin
    pop = 1'b0;
    send = 1'b0;
    if (!tx_rst_n) begin
      pop = present;
    end else if (present && following_n) begin
      if (head_first) begin
        pop = enough;
        send = enough;
      end else begin
        pop = 1'b1;
        send = sending;
      end
    end
  end

  // Never clear the read pointer alone: clear it while the notice stands and the
  // synchronized write pointer shows the clear, and otherwise step, so both
  // pointers agree in any order of the two resets
  logic [4:0] read_next;

  assign read_next = read_ptr + 5'd1;

  always_ff @(posedge tx_clk) begin
    if (!following_n && write_gray_tx == 5'd0) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_ptr <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // Note whether a flash is being sent
  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n)
      sending <= 1'b0;
    else if (present && head_first)
      sending <= enough;
  end

  // Register the port, zero between words
  always_ff @(posedge tx_clk) begin
    pat_valid <= send;
    pat_first <= send & head_first;
    pat_data <= send ? head[127:0] : 128'd0;
  end

endmodule
