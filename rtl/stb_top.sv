// Shot-time balancer top level

module stb_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rast_clk,
  input  logic         rast_rst_n,
  input  logic         ctl_clk,
  input  logic         ctl_rst_n,
  input  logic [3:0]   tx_clk,
  input  logic [3:0]   tx_rst_n,

  input  logic [255:0] dose_data,
  input  logic         dose_valid,
  output logic         dose_ready,

  input  logic         flash_go,
  output logic         flash_rdy,
  output logic         flash_last,
  output logic         flash_alarm,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  output logic [127:0] pat0_data,
  output logic         pat0_valid,
  output logic         pat0_first,
  output logic [127:0] pat1_data,
  output logic         pat1_valid,
  output logic         pat1_first,
  output logic [127:0] pat2_data,
  output logic         pat2_valid,
  output logic         pat2_first,
  output logic [127:0] pat3_data,
  output logic         pat3_valid,
  output logic         pat3_first,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int ORDER_COUNT = stb_pkg::ORDER_COUNT;

  logic                  core_reset_n;
  logic                  core_synced_n;
  logic [3:0]            lane_reset_n;
  logic                  ctl_reset_notice;
  logic                  rast_reset_n;
  logic                  core_reset_notice;
  logic                  ctl_reset_n;

  logic                  entry_valid;
  logic                  entry_first;
  logic [255:0]          entry_data;
  logic                  entry_take;
  logic [1:0]            load;
  logic                  load_first;
  logic                  load_last;
  logic [1:0]            load_slot;
  logic [3:0][1:0][63:0] hold_word;

  logic [1:0]            bank_enable;
  logic [1:0]            bank_write;
  logic [1:0][7:0]       bank_address;
  logic                  read_first;
  logic [3:0][63:0]      pb_word;
  logic [3:0]            pb_valid;
  logic [3:0]            pb_first;
  logic [3:0][11:0]      pb_ceiling;
  logic [3:0][8*ORDER_COUNT-1:0] cfg_orders;

  logic                  total_stored;
  logic [1:0]            total_slot;
  logic [3:0][3:0][11:0] slot_quotient;
  logic [3:0][16:0]      slot_total;
  logic [16:0]           check_total;

  logic [3:0]            prof_valid;
  logic [3:0][191:0]     prof_tick;
  logic [3:0]            lane_status;
  logic                  result_valid;
  logic [13:0]           result_peak;
  logic                  result_column_alarm;
  logic                  result_sum_error;

  logic                  access_valid;
  logic                  access_write;
  logic [7:0]            access_address;
  logic [31:0]           access_write_data;
  logic [31:0]           access_read_data;
  logic [11:0]           margin;
  logic [13:0]           column_limit;
  logic [8*ORDER_COUNT-1:0] orders;
  logic [7:0]            slot_states;

  logic [3:0][127:0]     pat_data;
  logic [3:0]            pat_valid;
  logic [3:0]            pat_first;
  logic [3:0][2:0]       lane_scan_out;

  stb_reset_control u_reset_control (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rast_clk(rast_clk),
    .rast_rst_n(rast_rst_n),
    .ctl_clk(ctl_clk),
    .ctl_rst_n(ctl_rst_n),
    .core_reset_n(core_reset_n),
    .core_synced_n(core_synced_n),
    .lane_reset_n(lane_reset_n),
    .ctl_reset_notice(ctl_reset_notice),
    .rast_reset_n(rast_reset_n),
    .core_reset_notice(core_reset_notice),
    .ctl_reset_n(ctl_reset_n)
  );

  stb_intake_fifo u_intake_fifo (
    .rast_clk(rast_clk),
    .rast_reset_n(rast_reset_n),
    .core_reset_notice(core_reset_notice),
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .dose_data(dose_data),
    .dose_valid(dose_valid),
    .dose_ready(dose_ready),
    .entry_valid(entry_valid),
    .entry_first(entry_first),
    .entry_data(entry_data),
    .entry_take(entry_take)
  );

  stb_plane_writer u_plane_writer (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .entry_data(entry_data),
    .load(load),
    .hold_word(hold_word)
  );

  stb_plane_buffer u_plane_buffer (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .read_first(read_first),
    .hold_word(hold_word),
    .pb_word(pb_word),
    .pb_valid(pb_valid),
    .pb_first(pb_first)
  );

  stb_totalizer u_totalizer (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .load(load),
    .load_first(load_first),
    .load_last(load_last),
    .load_slot(load_slot),
    .hold_word(hold_word),
    .total_stored(total_stored),
    .total_slot(total_slot),
    .slot_quotient(slot_quotient),
    .slot_total(slot_total)
  );

  stb_flash_sequencer u_flash_sequencer (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .core_synced_n(core_synced_n),
    .entry_valid(entry_valid),
    .entry_first(entry_first),
    .entry_take(entry_take),
    .load(load),
    .load_first(load_first),
    .load_last(load_last),
    .load_slot(load_slot),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .read_first(read_first),
    .total_stored(total_stored),
    .total_slot(total_slot),
    .slot_quotient(slot_quotient),
    .slot_total(slot_total),
    .margin(margin),
    .orders(orders),
    .slot_states(slot_states),
    .flash_go(flash_go),
    .flash_rdy(flash_rdy),
    .flash_last(flash_last),
    .pb_ceiling(pb_ceiling),
    .cfg_orders(cfg_orders),
    .check_total(check_total)
  );

  stb_column_check u_column_check (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .prof_valid(prof_valid[0]),
    .prof_tick(prof_tick),
    .column_limit(column_limit),
    .check_total(check_total),
    .result_valid(result_valid),
    .result_peak(result_peak),
    .result_column_alarm(result_column_alarm),
    .result_sum_error(result_sum_error),
    .flash_alarm(flash_alarm)
  );

  stb_register_port u_register_port (
    .ctl_clk(ctl_clk),
    .ctl_reset_n(ctl_reset_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .core_synced_n(core_synced_n),
    .ctl_reset_notice(ctl_reset_notice),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_read_data(access_read_data)
  );

  stb_register_file u_register_file (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_read_data(access_read_data),
    .result_valid(result_valid),
    .result_peak(result_peak),
    .result_column_alarm(result_column_alarm),
    .result_sum_error(result_sum_error),
    .lane_status(lane_status),
    .slot_states(slot_states),
    .margin(margin),
    .column_limit(column_limit),
    .orders(orders)
  );

  // Place the four lanes, which report their profiles in the same cycle
  stb_lane u_lane0 (
    .core_clk(core_clk),
    .core_rst_n(lane_reset_n[0]),
    .tx_clk(tx_clk[0]),
    .tx_rst_n(tx_rst_n[0]),
    .pb_word(pb_word[0]),
    .pb_valid(pb_valid[0]),
    .pb_first(pb_first[0]),
    .pb_ceiling(pb_ceiling[0]),
    .cfg_orders(cfg_orders[0]),
    .prof_tick(prof_tick[0]),
    .prof_valid(prof_valid[0]),
    .lane_status(lane_status[0]),
    .pat_data(pat_data[0]),
    .pat_valid(pat_valid[0]),
    .pat_first(pat_first[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[6:4]),
    .scan_out(lane_scan_out[0])
  );

  stb_lane u_lane1 (
    .core_clk(core_clk),
    .core_rst_n(lane_reset_n[1]),
    .tx_clk(tx_clk[1]),
    .tx_rst_n(tx_rst_n[1]),
    .pb_word(pb_word[1]),
    .pb_valid(pb_valid[1]),
    .pb_first(pb_first[1]),
    .pb_ceiling(pb_ceiling[1]),
    .cfg_orders(cfg_orders[1]),
    .prof_tick(prof_tick[1]),
    .prof_valid(prof_valid[1]),
    .lane_status(lane_status[1]),
    .pat_data(pat_data[1]),
    .pat_valid(pat_valid[1]),
    .pat_first(pat_first[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[9:7]),
    .scan_out(lane_scan_out[1])
  );

  stb_lane u_lane2 (
    .core_clk(core_clk),
    .core_rst_n(lane_reset_n[2]),
    .tx_clk(tx_clk[2]),
    .tx_rst_n(tx_rst_n[2]),
    .pb_word(pb_word[2]),
    .pb_valid(pb_valid[2]),
    .pb_first(pb_first[2]),
    .pb_ceiling(pb_ceiling[2]),
    .cfg_orders(cfg_orders[2]),
    .prof_tick(prof_tick[2]),
    .prof_valid(prof_valid[2]),
    .lane_status(lane_status[2]),
    .pat_data(pat_data[2]),
    .pat_valid(pat_valid[2]),
    .pat_first(pat_first[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[12:10]),
    .scan_out(lane_scan_out[2])
  );

  stb_lane u_lane3 (
    .core_clk(core_clk),
    .core_rst_n(lane_reset_n[3]),
    .tx_clk(tx_clk[3]),
    .tx_rst_n(tx_rst_n[3]),
    .pb_word(pb_word[3]),
    .pb_valid(pb_valid[3]),
    .pb_first(pb_first[3]),
    .pb_ceiling(pb_ceiling[3]),
    .cfg_orders(cfg_orders[3]),
    .prof_tick(prof_tick[3]),
    .prof_valid(prof_valid[3]),
    .lane_status(lane_status[3]),
    .pat_data(pat_data[3]),
    .pat_valid(pat_valid[3]),
    .pat_first(pat_first[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:13]),
    .scan_out(lane_scan_out[3])
  );

  // Drive the pattern ports
  assign pat0_data = pat_data[0];
  assign pat0_valid = pat_valid[0];
  assign pat0_first = pat_first[0];
  assign pat1_data = pat_data[1];
  assign pat1_valid = pat_valid[1];
  assign pat1_first = pat_first[1];
  assign pat2_data = pat_data[2];
  assign pat2_valid = pat_valid[2];
  assign pat2_first = pat_first[2];
  assign pat3_data = pat_data[3];
  assign pat3_valid = pat_valid[3];
  assign pat3_first = pat_first[3];

  // Bring out the lane chains, the top chains are stitched after placement
  assign scan_out = {lane_scan_out[3], lane_scan_out[2], lane_scan_out[1], lane_scan_out[0], 4'b0000};

endmodule
