// Lane partition

module stb_lane #(
  parameter int ORDER_COUNT = stb_pkg::ORDER_COUNT
) (
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       tx_clk,
  input  logic                       tx_rst_n,
  input  logic [63:0]                pb_word,
  input  logic                       pb_valid,
  input  logic                       pb_first,
  input  logic [11:0]                pb_ceiling,
  input  logic [8*ORDER_COUNT-1:0]   cfg_orders,
  output logic [191:0]               prof_tick,
  output logic                       prof_valid,
  output logic                       lane_status,
  output logic [127:0]               pat_data,
  output logic                       pat_valid,
  output logic                       pat_first,
  input  logic                       scan_en,
  input  logic [2:0]                 scan_in,
  output logic [2:0]                 scan_out
);

  // Register the core reset once more
  logic core_reset_n;

  always_ff @(posedge core_clk)
    core_reset_n <= core_rst_n;

  // Synchronize the tx reset, and tell the core side of it
  logic tx_reset_n;
  logic tx_notice_n;

  stb_reset_sync u_tx_reset_sync (
    .clk(tx_clk),
    .raw_rst_n(tx_rst_n),
    .rst_n(tx_reset_n)
  );

  stb_sync u_tx_notice_sync (
    .clk(core_clk),
    .d(tx_rst_n),
    .q(tx_notice_n)
  );

  // Track valid groups on the free-running clock
  logic even_valid;
  logic odd_valid;
  logic load_valid;
  logic pick_valid;
  logic write_valid;
  logic pick_last;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      even_valid <= 1'b0;
      odd_valid <= 1'b0;
      load_valid <= 1'b0;
      pick_valid <= 1'b0;
      write_valid <= 1'b0;
      prof_valid <= 1'b0;
    end else begin
      even_valid <= pb_valid;
      odd_valid <= even_valid;
      load_valid <= even_valid | odd_valid;
      pick_valid <= load_valid;
      write_valid <= pick_valid;
      prof_valid <= pick_valid & pick_last;
    end
  end

  // Gate the pipeline clocks, open in reset so it reaches them
  logic word_clk;
  logic flash_clk;
  logic pipe_clk;
  logic profile_clk;

  stb_clock_gate u_word_gate (
    .clk(core_clk),
    .enable(pb_valid | ~core_reset_n),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  stb_clock_gate u_flash_gate (
    .clk(core_clk),
    .enable((pb_valid & pb_first) | ~core_reset_n),
    .test_enable(scan_en),
    .gated_clk(flash_clk)
  );

  stb_clock_gate u_pipe_gate (
    .clk(core_clk),
    .enable(even_valid | odd_valid | load_valid | pick_valid | ~core_reset_n),
    .test_enable(scan_en),
    .gated_clk(pipe_clk)
  );

  stb_clock_gate u_profile_gate (
    .clk(core_clk),
    .enable((pick_valid & pick_last) | ~core_reset_n),
    .test_enable(scan_en),
    .gated_clk(profile_clk)
  );

  // Register the word and split it into groups
  logic [3:0][7:0]              group_bits;
  logic                         group_first;
  logic                         group_last;
  logic [11:0]                  ceiling;
  logic [8*ORDER_COUNT-1:0]     orders;

  stb_lane_input #(.ORDER_COUNT(ORDER_COUNT)) u_input (
    .word_clk(word_clk),
    .flash_clk(flash_clk),
    .pb_word(pb_word),
    .pb_first(pb_first),
    .pb_ceiling(pb_ceiling),
    .cfg_orders(cfg_orders),
    .odd_half(odd_valid),
    .group_bits(group_bits),
    .group_first(group_first),
    .group_last(group_last),
    .ceiling(ceiling),
    .orders(orders)
  );

  // Count the planes of the group
  logic [3:0][3:0] plane_count;

  stb_lane_popcount u_popcount (
    .group_bits(group_bits),
    .plane_count(plane_count)
  );

  // Pick the order and track the headroom
  logic [14:0][3:0]  pick_plane;
  logic              pick_first;
  logic [11:0]       pick_ceiling;
  logic [14:0][12:0] headroom;

  stb_lane_tracker #(.ORDER_COUNT(ORDER_COUNT)) u_tracker (
    .clk(pipe_clk),
    .group_first(group_first),
    .plane_count(plane_count),
    .ceiling(ceiling),
    .orders(orders),
    .pick_plane(pick_plane),
    .pick_first(pick_first),
    .pick_ceiling(pick_ceiling),
    .headroom(headroom)
  );

  // Carry the last-group flag beside the tracker
  logic load_last;

  always_ff @(posedge pipe_clk) begin
    load_last <= group_last;
    pick_last <= load_last;
  end

  // Expand the picked order into the pattern
  logic [127:0] pattern;
  logic         pattern_first;

  stb_lane_expander u_expander (
    .clk(pipe_clk),
    .group_bits(group_bits),
    .pick_plane(pick_plane),
    .pick_first(pick_first),
    .pattern(pattern),
    .pattern_first(pattern_first)
  );

  // Capture the final profile after group 255
  stb_lane_profile u_profile (
    .clk(profile_clk),
    .rst_n(core_reset_n),
    .ceiling(pick_ceiling),
    .headroom(headroom),
    .prof_tick(prof_tick)
  );

  // Cross the patterns into the tx domain
  logic written;
  logic dropped;

  stb_lane_pattern_fifo u_pattern_fifo (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .tx_notice_n(tx_notice_n),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .write_pattern(pattern),
    .write_first(pattern_first),
    .written(written),
    .dropped(dropped),
    .drop_pulse(lane_status),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_reset_n),
    .pat_data(pat_data),
    .pat_valid(pat_valid),
    .pat_first(pat_first)
  );

  // Leave the scan chains to the layout
  assign scan_out = 3'b000;

  // Check that each word's odd group reaches the FIFO five cycles after it arrives
  property word_latency;
    @(posedge core_clk) disable iff (!core_reset_n)
      $past(pb_valid, 5) |-> written | dropped;
  endproperty

  word_latency_check: assert property (word_latency);

endmodule
