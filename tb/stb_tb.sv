// Hexastyle-STB top-level testbench

`timescale 1ns/1ps

module stb_tb;

  import stb_pkg::*;
  import stb_tb_pkg::*;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_MARGIN = 8'h01;
  localparam logic [7:0] ADDR_LIMIT = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_PEAK = 8'h04;
  localparam logic [7:0] ADDR_FLASH_COUNT = 8'h05;
  localparam logic [7:0] ADDR_ALARM_COUNT = 8'h06;
  localparam logic [7:0] ADDR_SLOTS = 8'h07;
  localparam logic [7:0] ADDR_ORDER = 8'h08;

  localparam int PLAY_CYCLES = 256;
  localparam int LAST_SAMPLE_AFTER_START = 263;
  localparam int ALARM_WINDOW = 24;
  localparam int LAST_WORD_TX_CYCLES = 12;
  localparam int MAX_ERRORS = 40;

  // Run options
  string test_name;
  int seed = 0;
  real core_period = 1.0;
  real rast_period = 1.6;
  real tx_period = 1.0;
  real ctl_period = 20.0;
  real rast_phase = 0.0;
  real ctl_phase = 0.0;
  real tx_phase [LANES] = '{default: 0.0};

  // Clocks
  logic core_clk = 0;
  logic rast_clk = 0;
  logic ctl_clk = 0;
  logic [3:0] tx_clk;
  bit clocks_go = 0;
  bit tx_running [LANES] = '{default: 1};
  real tx_stretch [LANES] = '{default: 0.0};
  real rast_stretch = 0.0;

  // Apply resets
  logic core_rst_n = 0;
  logic rast_rst_n = 0;
  logic ctl_rst_n = 0;
  logic [3:0] tx_rst_n = '0;

  // Dose stream
  logic [255:0] dose_data = '0;
  logic dose_valid = 0;
  logic [255:0] dose_data_pin;
  logic dose_valid_pin;
  logic dose_ready;

  // Flash handshake
  logic flash_go = 0;
  logic flash_go_pin;
  logic flash_rdy;
  logic flash_last;
  logic flash_alarm;

  // Register port
  logic reg_req = 0;
  logic reg_we = 0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // Pattern ports
  logic [127:0] pat_data [LANES];
  logic pat_valid [LANES];
  logic pat_first [LANES];

  // Scan, held off
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Noise driven while the resets are held, in the random-start run
  bit reset_noise = 0;
  logic noise_valid = 0;
  logic [255:0] noise_data = '0;
  logic noise_go = 0;

  // Offer the next transfer while the rasterizer reset is held, in the reset-order run
  bit valid_across_reset = 0;

  assign dose_valid_pin = (rast_rst_n || valid_across_reset) ? dose_valid : (reset_noise & noise_valid);
  assign dose_data_pin = (rast_rst_n || !reset_noise) ? dose_data : noise_data;
  assign flash_go_pin = (core_rst_n || !reset_noise) ? flash_go : noise_go;

  stb_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rast_clk(rast_clk),
    .rast_rst_n(rast_rst_n),
    .ctl_clk(ctl_clk),
    .ctl_rst_n(ctl_rst_n),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n),
    .dose_data(dose_data_pin),
    .dose_valid(dose_valid_pin),
    .dose_ready(dose_ready),
    .flash_go(flash_go_pin),
    .flash_rdy(flash_rdy),
    .flash_last(flash_last),
    .flash_alarm(flash_alarm),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .pat0_data(pat_data[0]),
    .pat0_valid(pat_valid[0]),
    .pat0_first(pat_first[0]),
    .pat1_data(pat_data[1]),
    .pat1_valid(pat_valid[1]),
    .pat1_first(pat_first[1]),
    .pat2_data(pat_data[2]),
    .pat2_valid(pat_valid[2]),
    .pat2_first(pat_first[2]),
    .pat3_data(pat_data[3]),
    .pat3_valid(pat_valid[3]),
    .pat3_first(pat_first[3]),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ------------------------------------------------------------------
  // Keep the bench state

  stb_config cfg_now;
  stb_flash flashes [$];

  // Rasterizer side
  int port_plan [$];
  int offer_flash = -1;
  int offer_word = 0;
  int port_count = 0;
  int transfers_taken = 0;
  int last_taken_flash = -1;
  int last_taken_word = -1;
  int stall_percent = 0;
  bit stream_hold = 0;
  int stream_limit = 32'h7FFFFFFF;
  bit raster_garbage = 0;

  // Core side
  longint core_cycle = 0;
  int core_order [$];
  int played [$];
  int accepted_count = 0;
  longint last_start = -1000000;
  longint last_flash_last = 0;
  bit in_core_reset = 0;
  longint core_reset_edge = 0;
  longint core_release_cycle = 0;
  int flash_rdy_fall = -1;

  typedef enum int {GO_OFF, GO_HOLD, GO_RANDOM, GO_ONCE, GO_AT, GO_TRY} go_mode_t;
  go_mode_t go_mode = GO_OFF;
  int go_delay_max = 0;
  int go_wait = 0;
  bit go_noise = 0;
  longint go_at_cycle = -1;

  // Alarms due after flash_last
  int alarm_due_flash [$];
  longint alarm_due_cycle [$];

  // Lanes
  int lane_queue [LANES][$];
  int lane_current [LANES] = '{default: -1};
  int lane_count [LANES] = '{default: 0};
  bit lane_gap [LANES] = '{default: 0};
  bit lane_sealed [LANES] = '{default: 0};
  bit lane_disturbed [LANES] = '{default: 0};
  int tx_edges [LANES] = '{default: 0};
  int tx_edges_at_core_edge [LANES] = '{default: 0};
  int tx_reset_edges [LANES] = '{default: 0};
  real first_word_time [LANES][$];
  int words_seen [LANES] = '{default: 0};
  bit fresh_only [LANES] = '{default: 0};

  // Register model
  bit expect_refused = 0;
  bit expect_column_alarm = 0;
  bit [3:0] expect_drop = '0;
  int expect_flash_count = 0;
  int expect_alarm_count = 0;
  int expect_peak = 0;
  logic [31:0] prior_result [4] = '{default: '0};
  longint last_check_cycle = 0;
  bit reg_active = 0;
  bit reg_lock = 0;
  bit reg_active_write = 0;
  int reg_access_cycles_max = 0;
  int reg_latency_checked = 0;
  int reg_latency_held = 0;
  bit in_ctl_reset = 0;
  bit x_check_on = 0;
  bit peak_watch = 0;

  // Sample windows in which an output must be held at 0 by a reset
  longint core_quiet_from = -1;
  longint core_quiet_to = -2;
  int rast_edges = 0;
  int rast_quiet_from = -1;
  int rast_quiet_to = -2;
  int ctl_edges = 0;
  // Edges of the register port's hold-back: the edge at which reg_ack last
  // fell and the number of ctl_clk edges before ctl_rst_n last rose
  int ack_fall_edge = -100;
  int ctl_rise_edges = -100;
  int ctl_reset_falls = 0;
  int core_reset_falls = 0;
  int ctl_quiet_from = -1;
  int ctl_quiet_to = -2;

  event flash_last_event;

  // ------------------------------------------------------------------
  // Report progress and errors

  int error_count = 0;
  bit finishing = 0;

  // Name the sweep point in its errors and print the first few of each point
  localparam int POINT_ERRORS = 4;
  string point_label = "";
  int point_errors = 0;

  function automatic void note(string text);
    $display("[%10.3f ns] %s: %s", $realtime, test_name, text);
  endfunction

  function automatic void fail(string text);
    error_count++;
    if (point_label != "") begin
      point_errors++;
      text = {point_label, ": ", text};
    end
    if (error_count <= MAX_ERRORS || (point_label != "" && point_errors <= POINT_ERRORS))
      $display("[%10.3f ns] %s: ERROR %s", $realtime, test_name, text);
    if (error_count == MAX_ERRORS)
      $display("[%10.3f ns] %s: further errors are counted, not printed%s", $realtime, test_name,
               (point_label == "") ? "" : $sformatf(", except the first %0d of each sweep point", POINT_ERRORS));
  endfunction

  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1;
    note($sformatf("%0d flashes made, %0d accepted, %0d errors", flashes.size(), accepted_count, error_count));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endtask

  // ------------------------------------------------------------------
  // Generate the clocks

  initial begin
    core_clk = 0;
    wait (clocks_go);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The low phase of rast_clk can be stretched once to move its phase
  initial begin
    rast_clk = 0;
    wait (clocks_go);
    #(rast_phase);
    forever begin
      #(rast_period / 2.0);
      rast_clk = 1;
      #(rast_period / 2.0);
      rast_clk = 0;
      if (rast_stretch > 0.0) begin
        #(rast_stretch);
        rast_stretch = 0.0;
      end
    end
  end

  initial begin
    ctl_clk = 0;
    wait (clocks_go);
    #(ctl_phase);
    forever begin
      #(ctl_period / 2.0);
      ctl_clk = ~ctl_clk;
    end
  end

  // Each lane clock can be held low or have one low phase stretched
  for (genvar lane = 0; lane < LANES; lane++) begin : g_tx_clock
    logic clock;

    assign tx_clk[lane] = clock;

    initial begin
      clock = 0;
      wait (clocks_go);
      #(tx_phase[lane]);
      forever begin
        #(tx_period / 2.0);
        clock = 1;
        #(tx_period / 2.0);
        clock = 0;
        if (tx_stretch[lane] > 0.0) begin
          #(tx_stretch[lane]);
          tx_stretch[lane] = 0.0;
        end
        if (!tx_running[lane])
          wait (tx_running[lane]);
      end
    end
  end

  // ------------------------------------------------------------------
  // Offer the planned flashes word by word

  function automatic void next_offer();
    if (offer_flash < 0 || offer_word == 0) begin
      if (offer_flash < 0 && port_plan.size() > 0) begin
        offer_flash = port_plan.pop_front();
        offer_word = 0;
      end
    end
  endfunction

  function automatic void take_transfer();
    stb_flash flash;
    flash = flashes[offer_flash];
    if (offer_word != port_count)
      fail($sformatf("bench: offered word %0d while the transfer counter is at %0d", offer_word, port_count));
    if (port_count == 0)
      core_order.push_back(offer_flash);
    last_taken_flash = offer_flash;
    last_taken_word = offer_word;
    port_count = (port_count + 1) % WORDS;
    transfers_taken++;
    offer_word++;
    if (offer_word == WORDS) begin
      offer_flash = -1;
      offer_word = 0;
    end
  endfunction

  // Forget the partial flash at the port after a rasterizer reset
  function automatic void drop_partial_port_flash();
    if (port_count != 0) begin
      if (core_order.size() > 0 && core_order[$] == offer_flash)
        void'(core_order.pop_back());
      flashes[offer_flash].aborted = 1;
      note($sformatf("flash %0d cut at transfer %0d by the rasterizer reset", offer_flash, port_count));
      offer_flash = -1;
      offer_word = 0;
      port_count = 0;
    end
  endfunction

  always @(posedge rast_clk) begin
    rast_edges++;

    // Count the accepted transfer
    if (rast_rst_n && dose_valid_pin && dose_ready)
      take_transfer();

    // Check dose_ready under reset
    if (x_check_on && rast_edges >= rast_quiet_from && rast_edges <= rast_quiet_to && dose_ready !== 1'b0)
      fail("dose_ready is not 0 while a reset holds the intake");
    if (x_check_on && $isunknown(dose_ready))
      fail("dose_ready is unknown");

    // Offer the next transfer
    noise_valid <= 1'($urandom_range(1));
    noise_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    if (!rast_rst_n) begin
      drop_partial_port_flash();
      dose_valid <= 0;
      if (valid_across_reset) begin
        next_offer();
        if (offer_flash >= 0) begin
          dose_valid <= 1;
          dose_data <= flashes[offer_flash].dose[offer_word];
        end
      end
    end else if (!dose_valid || dose_ready) begin
      next_offer();
      if (offer_flash >= 0 && !stream_hold && transfers_taken < stream_limit && int'($urandom_range(99)) >= stall_percent) begin
        dose_valid <= 1;
        dose_data <= flashes[offer_flash].dose[offer_word];
      end else begin
        dose_valid <= 0;
        if (raster_garbage)
          dose_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // ------------------------------------------------------------------
  // Answer the flash handshake

  function automatic void accept_flash();
    stb_flash flash;
    longint start;
    accepted_count++;
    if (core_order.size() == 0) begin
      fail("flash accepted while no complete flash can be ready");
      return;
    end
    flash = flashes[core_order.pop_front()];
    flash.evaluate(cfg_now);
    flash.accept_cycle = core_cycle;

    // Predict the first read
    start = core_cycle + 1;
    if (last_start + PLAY_CYCLES > start)
      start = last_start + PLAY_CYCLES;
    flash.start_cycle = start;
    last_start = start;
    played.push_back(flash.id);
    for (int lane = 0; lane < LANES; lane++)
      lane_queue[lane].push_back(flash.id);
    note($sformatf("flash %0d accepted (%s), reads from cycle %0d, %s", flash.id, flash.label, start, cfg_now.describe()));
  endfunction

  function automatic void see_flash_last();
    stb_flash flash;
    longint expected;
    if (played.size() == 0) begin
      fail("flash_last with no flash playing");
      return;
    end
    flash = flashes[played.pop_front()];
    flash.flash_last_seen = 1;
    for (int lane = 0; lane < LANES; lane++)
      flash.flash_last_tx_edge[lane] = tx_edges_at_core_edge[lane];

    // Check the timing against the predicted start
    expected = flash.start_cycle + LAST_SAMPLE_AFTER_START;
    if (core_cycle != expected)
      fail($sformatf("flash %0d: flash_last sampled at cycle %0d, expected %0d (accepted at %0d)", flash.id, core_cycle, expected, flash.accept_cycle));
    if (last_flash_last > 0 && core_cycle - last_flash_last < PLAY_CYCLES)
      fail($sformatf("flash %0d: flash_last %0d cycles after the previous one", flash.id, core_cycle - last_flash_last));
    last_flash_last = core_cycle;

    // Record the column check results
    prior_result[ADDR_STATUS[1:0]] = expected_status();
    prior_result[ADDR_PEAK[1:0]] = 32'(expect_peak);
    prior_result[ADDR_FLASH_COUNT[1:0]] = 32'(expect_flash_count);
    prior_result[ADDR_ALARM_COUNT[1:0]] = 32'(expect_alarm_count);
    last_check_cycle = core_cycle;
    expect_flash_count++;
    expect_peak = flash.peak;
    if (flash.alarm) begin
      expect_alarm_count++;
      expect_column_alarm = expect_column_alarm | (flash.peak > flash.limit);
      if (!flash.alarm_seen) begin
        alarm_due_flash.push_back(flash.id);
        alarm_due_cycle.push_back(core_cycle + ALARM_WINDOW);
      end
    end
    note($sformatf("flash %0d: flash_last, peak %0d, alarm %0d", flash.id, flash.peak, flash.alarm));
    -> flash_last_event;
  endfunction

  function automatic void see_flash_alarm();
    stb_flash next;
    bit early;
    early = 0;
    if (played.size() > 0) begin
      next = flashes[played[0]];
      early = next.alarm && !next.alarm_seen && next.start_cycle + LAST_SAMPLE_AFTER_START - core_cycle < 8;
    end
    if (alarm_due_flash.size() > 0) begin
      flashes[alarm_due_flash[0]].alarm_seen = 1;
      void'(alarm_due_flash.pop_front());
      void'(alarm_due_cycle.pop_front());
    end else if (early) begin
      next.alarm_seen = 1;
    end else begin
      fail("flash_alarm with no alarming flash");
    end
  endfunction

  logic flash_last_before = 0;
  logic flash_alarm_before = 0;
  logic reg_ack_before = 0;

  always @(posedge core_clk) begin
    core_cycle++;

    // Check the outputs held at 0 by a reset
    if (in_core_reset && flash_rdy === 1'b0 && flash_rdy_fall < 0)
      flash_rdy_fall = int'(core_cycle - core_reset_edge);
    if (x_check_on && core_cycle >= core_quiet_from && core_cycle <= core_quiet_to) begin
      if (flash_rdy !== 1'b0)
        fail("flash_rdy is not 0 during the core reset");
      if (flash_last !== 1'b0)
        fail("flash_last is not 0 during the core reset");
      if (flash_alarm !== 1'b0)
        fail("flash_alarm is not 0 during the core reset");
    end
    if (x_check_on && $isunknown({flash_rdy, flash_last, flash_alarm}))
      fail($sformatf("unknown handshake output: rdy %b last %b alarm %b", flash_rdy, flash_last, flash_alarm));

    if (x_check_on) begin
      // Accept a flash. A pending flash holds flash_rdy at 0 up to the edge
      // of the last read before it, two edges before its own first read
      // (start_cycle); flash_rdy may be 1 at the edge in between.
      if (flash_rdy && played.size() > 0 && !in_core_reset) begin
        stb_flash newest;
        newest = flashes[played[$]];
        if (newest.start_cycle > core_cycle + 1)
          fail($sformatf("flash_rdy is 1 while flash %0d waits to start", newest.id));
      end
      if (flash_go_pin && flash_rdy)
        accept_flash();
      if (flash_rdy && !flash_go_pin && core_order.size() == 0 && !in_core_reset)
        fail("flash_rdy is 1 while no complete flash can be ready");

      // Check the one-cycle pulses
      if (flash_last && flash_last_before)
        fail("flash_last is longer than one cycle");
      if (flash_alarm && flash_alarm_before)
        fail("flash_alarm is longer than one cycle");
      if (flash_last && !flash_last_before)
        see_flash_last();
      if (flash_alarm && !flash_alarm_before)
        see_flash_alarm();
      while (alarm_due_cycle.size() > 0 && alarm_due_cycle[0] < core_cycle) begin
        fail($sformatf("flash %0d: no flash_alarm within %0d cycles of flash_last", alarm_due_flash[0], ALARM_WINDOW));
        void'(alarm_due_flash.pop_front());
        void'(alarm_due_cycle.pop_front());
      end
    end
    flash_last_before = flash_last;
    flash_alarm_before = flash_alarm;
    for (int lane = 0; lane < LANES; lane++)
      tx_edges_at_core_edge[lane] = tx_edges[lane];

    // Drive the next flash_go
    noise_go <= 1'($urandom_range(1));
    case (go_mode)
      GO_OFF:
        flash_go <= 0;
      GO_HOLD:
        flash_go <= 1;
      GO_ONCE:
        if (flash_go && flash_rdy) begin
          flash_go <= 0;
          go_mode = GO_OFF;
        end else begin
          flash_go <= 1;
        end
      GO_AT: begin
        if (core_cycle == go_at_cycle && !(flash_go && flash_rdy))
          fail($sformatf("flash_rdy is 0 in cycle %0d, where the bench placed its flash_go", go_at_cycle));
        flash_go <= core_cycle + 1 == go_at_cycle;
      end
      GO_TRY:
        flash_go <= core_cycle + 1 == go_at_cycle;
      GO_RANDOM: begin
        if (flash_go && flash_rdy) begin
          flash_go <= 0;
          go_wait = $urandom_range(go_delay_max);
        end else if (flash_rdy && go_wait > 0) begin
          go_wait--;
          flash_go <= go_noise ? 1'($urandom_range(7) == 0) : 1'b0;
        end else if (flash_rdy) begin
          flash_go <= 1;
        end else begin
          flash_go <= go_noise ? 1'($urandom_range(3) == 0) : 1'b0;
        end
      end
      default:
        flash_go <= 0;
    endcase
  end

  // ------------------------------------------------------------------
  // Monitor the pattern ports

  function automatic void close_lane_flash(int lane, string why);
    stb_flash flash;
    if (lane_current[lane] < 0)
      return;
    flash = flashes[lane_current[lane]];
    if (lane_count[lane] < GROUPS && !flash.cut_allowed[lane])
      fail($sformatf("lane %0d flash %0d: %s after %0d of %0d words", lane, flash.id, why, lane_count[lane], GROUPS));
    lane_current[lane] = -1;
  endfunction

  function automatic void lane_word(int lane, logic first, logic [127:0] data);
    stb_flash flash;
    words_seen[lane]++;

    // After a tx_clk reset only the first word of a flash accepted later may leave
    if (fresh_only[lane]) begin
      if (!first || lane_queue[lane].size() == 0 || data !== flashes[lane_queue[lane][0]].pattern[lane][0])
        fail($sformatf("lane %0d: old word %032h (first %0d) sent after the tx_clk reset, before the next flash",
                       lane, data, first));
      fresh_only[lane] = 0;
    end

    // Start the next expected flash on a first word
    if (first) begin
      close_lane_flash(lane, "next flash began");
      lane_sealed[lane] = 0;
      lane_gap[lane] = 0;
      lane_disturbed[lane] = 0;
      while (lane_queue[lane].size() > 0) begin
        flash = flashes[lane_queue[lane][0]];
        if (flash.pattern[lane][0] == data || !flash.cut_allowed[lane])
          break;
        note($sformatf("lane %0d: flash %0d never sent, allowed by a reset or a drop", lane, flash.id));
        void'(lane_queue[lane].pop_front());
      end
      if (lane_queue[lane].size() == 0) begin
        fail($sformatf("lane %0d: unexpected first word %032h", lane, data));
        return;
      end
      flash = flashes[lane_queue[lane].pop_front()];
      lane_current[lane] = flash.id;
      lane_count[lane] = 0;
      first_word_time[lane].push_back($realtime);
    end else begin
      if (lane_current[lane] < 0) begin
        fail($sformatf("lane %0d: word %032h without a flash being sent", lane, data));
        return;
      end
      if (lane_sealed[lane]) begin
        fail($sformatf("lane %0d: stale word %032h of flash %0d after a reset or drop", lane, data, lane_current[lane]));
        return;
      end
      flash = flashes[lane_current[lane]];
      if (lane_count[lane] >= GROUPS) begin
        fail($sformatf("lane %0d flash %0d: word beyond group 255", lane, flash.id));
        return;
      end
      if (lane_gap[lane] && !lane_disturbed[lane])
        fail($sformatf("lane %0d flash %0d: patL_valid fell inside the flash before group %0d", lane, flash.id, lane_count[lane]));
      lane_gap[lane] = 0;
    end

    // Compare the word
    if (lane_count[lane] >= flash.group_limit)
      fail($sformatf("lane %0d flash %0d: group %0d sent, but the core reset stopped the lane pipeline after group %0d",
                     lane, flash.id, lane_count[lane], flash.group_limit - 1));
    flash.received[lane]++;
    if (data !== flash.pattern[lane][lane_count[lane]])
      fail($sformatf("lane %0d flash %0d group %0d: expected %032h got %032h", lane, flash.id, lane_count[lane], flash.pattern[lane][lane_count[lane]], data));
    lane_count[lane]++;
    if (lane_count[lane] == GROUPS) begin
      flash.last_word_seen[lane] = 1;
      flash.last_tx_edge[lane] = tx_edges[lane];
      if (lane_disturbed[lane])
        flash.cut_allowed[lane] = 1;
    end
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_monitor
    always @(posedge tx_clk[lane]) begin
      tx_edges[lane]++;

      // Hold the port quiet from the fourth edge of a tx_clk reset
      tx_reset_edges[lane] = tx_rst_n[lane] ? 0 : tx_reset_edges[lane] + 1;
      if (x_check_on && tx_reset_edges[lane] >= 4 && pat_valid[lane] !== 1'b0)
        fail($sformatf("lane %0d: patL_valid is not 0 at edge %0d of its tx_clk reset", lane, tx_reset_edges[lane]));

      if (x_check_on) begin
        if ($isunknown({pat_valid[lane], pat_first[lane]}))
          fail($sformatf("lane %0d: unknown patL_valid or patL_first", lane));
        else if (pat_valid[lane])
          lane_word(lane, pat_first[lane], pat_data[lane]);
        else begin
          if (pat_first[lane] !== 1'b0 || pat_data[lane] !== '0)
            fail($sformatf("lane %0d: patL_data or patL_first not 0 while patL_valid is 0", lane));
          if (lane_current[lane] >= 0 && lane_count[lane] < GROUPS)
            lane_gap[lane] = 1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Watch and drive the register port

  always @(posedge ctl_clk) begin
    ctl_edges++;
    if (x_check_on) begin
      if ($isunknown(reg_ack))
        fail("reg_ack is unknown");
      else if (ctl_edges >= ctl_quiet_from && ctl_edges <= ctl_quiet_to && reg_ack)
        fail("reg_ack is 1 during the ctl_clk reset");
      else if (!reg_ack && reg_rdata !== '0)
        fail($sformatf("reg_rdata is %08h while reg_ack is 0", reg_rdata));
      else if (reg_ack && reg_active_write && reg_rdata !== '0)
        fail($sformatf("reg_rdata is %08h after a write", reg_rdata));
      if (reg_ack && !reg_active && !in_ctl_reset && !reg_ack_before)
        fail("reg_ack rose with no request");
    end
    if (reg_ack_before === 1'b1 && reg_ack === 1'b0)
      ack_fall_edge = ctl_edges - 1;
    reg_ack_before = reg_ack;
  end

  always @(posedge ctl_rst_n)
    ctl_rise_edges = ctl_edges;
  always @(negedge ctl_rst_n)
    ctl_reset_falls++;
  always @(negedge core_rst_n)
    core_reset_falls++;

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int cycles;
    int base;
    int take;
    bit timed;
    int core_falls;
    int ctl_falls;
    while (reg_lock)
      @(posedge ctl_clk);
    reg_lock = 1;

    // Drive the port a quarter period after the edge. An assignment at the
    // edge itself races the registers that sample it in a zero-delay netlist.
    @(posedge ctl_clk);
    #(ctl_period / 4.0);
    reg_req = 1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_active = 1;
    reg_active_write = write;
    // The port takes the request at the first edge that samples it, but not
    // before the third edge after reg_ack fell or after ctl_rst_n rose, and
    // raises reg_ack at the third edge after that, so the fourth samples it.
    // Only an access with the core out of reset and no reset meeting it is
    // held to that edge.
    base = ctl_edges;
    take = base + 1;
    if (ack_fall_edge + 3 > take)
      take = ack_fall_edge + 3;
    if (ctl_rise_edges + 3 > take)
      take = ctl_rise_edges + 3;
    timed = core_rst_n === 1'b1 && ctl_rst_n === 1'b1 && !in_core_reset && !in_ctl_reset;
    core_falls = core_reset_falls;
    ctl_falls = ctl_reset_falls;
    cycles = 0;
    do begin
      @(posedge ctl_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 400);
    if (cycles >= 400) begin
      fail($sformatf("register access to %02h: no reg_ack", address));
      finish_run();
    end
    if (timed && core_falls == core_reset_falls && ctl_falls == ctl_reset_falls) begin
      reg_latency_checked++;
      if (take > base + 1)
        reg_latency_held++;
      if (base + cycles != take + 4)
        fail($sformatf("register access to %02h: reg_ack sampled at ctl_clk edge %0d after reg_req rose, expected edge %0d",
                       address, cycles, take + 4 - base));
    end
    read_data = reg_rdata;
    if (!in_core_reset && cycles > reg_access_cycles_max)
      reg_access_cycles_max = cycles;
    #(ctl_period / 4.0);
    reg_req = 0;
    reg_we = 1'($urandom_range(1));
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;
    cycles = 0;
    do begin
      @(posedge ctl_clk);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < 400);
    if (cycles >= 400) begin
      fail($sformatf("register access to %02h: reg_ack stays 1", address));
      finish_run();
    end
    reg_active = 0;
    reg_active_write = 0;
    reg_lock = 0;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1, address, data, ignored);

    // Follow the write in the register model
    if (address == ADDR_MARGIN)
      cfg_now.margin = int'(data[11:0]);
    if (address == ADDR_LIMIT)
      cfg_now.limit = int'(data[13:0]);
    if (address >= ADDR_ORDER && address < ADDR_ORDER + K) begin
      if (order_is_permutation(data[7:0]))
        cfg_now.orders[address - ADDR_ORDER] = data[7:0];
      else
        expect_refused = 1;
    end
    if (address == ADDR_STATUS) begin
      if (data[0])
        expect_refused = 0;
      if (data[1])
        expect_column_alarm = 0;
      expect_drop = expect_drop & ~data[7:4];
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_access(0, address, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s (%02h) reads %08h, expected %08h", name, address, data, expected));
  endtask

  // ------------------------------------------------------------------
  // Wait for the traffic

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit lanes_idle();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < lane_queue[lane].size(); i++)
        if (!flashes[lane_queue[lane][i]].cut_allowed[lane])
          return 0;
      if (lane_current[lane] >= 0 && lane_count[lane] < GROUPS) begin
        stb_flash flash;
        flash = flashes[lane_current[lane]];
        if (!flash.cut_allowed[lane])
          return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit all_played();
    return port_plan.size() == 0 && offer_flash < 0 && core_order.size() == 0 && played.size() == 0 && lanes_idle();
  endfunction

  // Play everything planned, then let the pattern ports drain
  task automatic drain(input int limit);
    int cycles;
    cycles = 0;
    while (!all_played() && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    if (!all_played()) begin
      fail($sformatf("traffic did not drain in %0d cycles: plan %0d, core %0d, playing %0d",
                     limit, port_plan.size(), core_order.size(), played.size()));
      finish_run();
    end
    core_cycles(40);
  endtask

  // Wait until nothing plays or is pending, with flash_go off
  task automatic quiet_handshake(input int limit);
    int cycles;
    go_mode = GO_OFF;
    cycles = 0;
    while ((played.size() > 0 || !lanes_idle()) && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    if (played.size() > 0 || !lanes_idle()) begin
      fail("flashes still playing after flash_go was held off");
      finish_run();
    end
    core_cycles(8);
  endtask

  // ------------------------------------------------------------------
  // Make flashes

  function automatic int new_flash(string label);
    stb_flash flash;
    flash = new(flashes.size());
    flash.label = label;
    flashes.push_back(flash);
    return flash.id;
  endfunction

  // Kinds: 0 uniform, 1 sparse, 2 dense, 3 zero, 4 full, 5 skewed groups, 6 one plane heavy
  function automatic int random_flash(int kind);
    int id;
    stb_flash flash;
    string names [7] = '{"uniform", "sparse", "dense", "zero", "full", "skewed", "plane-heavy"};
    id = new_flash(names[kind]);
    flash = flashes[id];
    for (int w = 0; w < WORDS; w++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int half = 0; half < 2; half++) begin
          int level;
          level = $urandom_range(15);
          for (int b = 0; b < 8; b++) begin
            logic [3:0] d;
            case (kind)
              0: d = 4'($urandom_range(15));
              1: d = ($urandom_range(7) == 0) ? 4'($urandom_range(15)) : 4'd0;
              2: d = 4'($urandom_range(15, 10));
              3: d = 4'd0;
              4: d = 4'd15;
              5: d = ($urandom_range(11) == 0) ? 4'($urandom_range(15)) : 4'(level);
              default: d = (lane == 0 || w < 64) ? 4'($urandom_range(15, 8)) : 4'($urandom_range(7));
            endcase
            flash.dose[w][64*lane + 4*(8*half + b) +: 4] = d;
          end
        end
      end
    end
    return id;
  endfunction

  // Make light flashes whose headroom nears the ceiling early. Every third style is
  // sparse all through. The others load 20 to 48 groups first and leave the rest sparse,
  // so the headroom stays within a few beams of the ceiling for most of the flash.
  function automatic int tight_flash(int style);
    int id;
    stb_flash flash;
    id = new_flash($sformatf("tight %0d", style));
    flash = flashes[id];
    for (int lane = 0; lane < LANES; lane++) begin
      int percent;
      int front;
      int lane_percent [4] = '{4, 10, 20, 35};
      percent = lane_percent[(style + lane) % 4];
      front = (style % 3 == 0) ? 0 : $urandom_range(48, 20);
      if (front > 0)
        percent = $urandom_range(10, 3);
      for (int g = 0; g < GROUPS; g++) begin
        int active;
        int kind;
        int plane;
        int beams;
        logic [3:0] level;
        int word;
        int half;
        word = g / 2;
        half = g % 2;

        // Load the front harder in odd sparse styles
        active = percent;
        if (front == 0 && style % 2 == 1)
          active = (g < 64) ? 3 * percent : percent / 3;
        kind = (int'($urandom_range(99)) < active) ? $urandom_range(5) : -1;
        if (g < front)
          kind = (style % 3 == 1) ? 3 : 1;
        else if (front > 0 && (kind == 1 || kind == 3 || kind == 4))
          kind = 2;
        plane = $urandom_range(3);
        beams = $urandom_range(8, 1);
        level = 4'($urandom_range(15, 1));
        for (int b = 0; b < 8; b++) begin
          logic [3:0] d;
          case (kind)
            0: d = 4'(1 << plane);
            1: d = 4'd15;
            2: d = (b < beams) ? level : 4'd0;
            3: d = 4'($urandom_range(15));
            4: d = level;
            5: begin
              int pick;
              pick = $urandom_range(4);
              d = (pick == 4) ? 4'd0 : 4'(1 << pick);
            end
            default: d = 4'd0;
          endcase
          flash.dose[word][64*lane + 4*(8*half + b) +: 4] = d;
        end
      end
    end
    return id;
  endfunction

  // Make flashes that start with dose 15 groups, which load every tick alike, and spread
  // a light rest of 3 to 16 beam ticks per tick over the later groups. The headroom of
  // every tick then starts the rest at a few beams and stays near the ceiling to the end.
  function automatic int ledge_flash();
    int id;
    stb_flash flash;
    id = new_flash("ledge");
    flash = flashes[id];
    for (int lane = 0; lane < LANES; lane++) begin
      int front;
      int target;
      int total;
      bit used [GROUPS];
      front = $urandom_range(60, 8);
      target = 15 * $urandom_range(16, 3);
      for (int g = 0; g < GROUPS; g++) begin
        used[g] = g < front;
        for (int b = 0; b < 8; b++)
          flash.dose[g / 2][64*lane + 4*(8*(g % 2) + b) +: 4] = used[g] ? 4'd15 : 4'd0;
      end

      // Fill random empty groups with small counts or a count of 8 on one plane
      total = 0;
      for (int tries = 0; tries < 4 * GROUPS && total < target; tries++) begin
        int g;
        int kind;
        int plane;
        int count;
        int planes [6] = '{0, 0, 1, 1, 2, 3};
        logic [3:0] group [8];
        g = $urandom_range(GROUPS - 1, front);
        if (used[g])
          continue;
        used[g] = 1;
        kind = $urandom_range(2);
        plane = planes[$urandom_range(5)];
        count = (kind == 0) ? $urandom_range(3, 1) : 8;
        for (int b = 0; b < 8; b++) begin
          if (kind == 2) begin
            int levels [7] = '{0, 0, 0, 1, 2, 4, 8};
            group[b] = 4'(levels[$urandom_range(6)]);
          end else begin
            group[b] = (b < count) ? 4'(1 << plane) : 4'd0;
          end
        end
        group.shuffle();
        for (int b = 0; b < 8; b++) begin
          flash.dose[g / 2][64*lane + 4*(8*(g % 2) + b) +: 4] = group[b];
          total += int'(group[b]);
        end
      end
    end
    return id;
  endfunction

  function automatic void plan(int id);
    port_plan.push_back(id);
  endfunction

  // ------------------------------------------------------------------
  // Read the case files

  logic [128:0] case_pattern [LANES][$];
  logic [151:0] case_flash [$];
  logic [191:0] case_profile [$];

  function automatic bit read_hex_256(string path, ref logic [255:0] lines [$]);
    int fd;
    int code;
    logic [255:0] value;
    lines.delete();
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%h\n", value);
      if (code == 1)
        lines.push_back(value);
      else
        break;
    end
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_case(input string name, output int first_id, output int count, output stb_config cfg);
    string base;
    int fd;
    int code;
    logic [255:0] lines [$];
    string key;
    int value;
    int index;
    int hexvalue;
    base = {"tests/cases/", name};
    cfg = new();

    // Read the settings
    fd = $fopen({base, ".cfg"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s.cfg", base));
      finish_run();
    end
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%s", key);
      if (code != 1)
        break;
      if (key == "margin") begin
        code = $fscanf(fd, "%d", value);
        cfg.margin = value;
      end else if (key == "limit") begin
        code = $fscanf(fd, "%d", value);
        cfg.limit = value;
      end else if (key == "order") begin
        code = $fscanf(fd, "%d %h", index, hexvalue);
        if (index < 0 || index >= K)
          fail($sformatf("%s.cfg: order index %0d out of range", base, index));
        else
          cfg.orders[index] = 8'(hexvalue);
      end else begin
        fail($sformatf("%s.cfg: unknown setting %s", base, key));
      end
    end
    $fclose(fd);

    // Read the doses
    if (!read_hex_256({base, ".dose.hex"}, lines) || lines.size() == 0 || lines.size() % WORDS != 0) begin
      fail($sformatf("cannot read whole flashes from %s.dose.hex", base));
      finish_run();
    end
    count = lines.size() / WORDS;
    first_id = flashes.size();
    for (int f = 0; f < count; f++) begin
      int id;
      id = new_flash($sformatf("%s %0d", name, f));
      for (int w = 0; w < WORDS; w++)
        flashes[id].dose[w] = lines[WORDS*f + w];
    end

    // Read the expected outputs
    for (int lane = 0; lane < LANES; lane++) begin
      if (!read_hex_256($sformatf("%s.pat%0d.hex", base, lane), lines) || lines.size() != count * GROUPS) begin
        fail($sformatf("%s.pat%0d.hex does not hold %0d words", base, lane, count * GROUPS));
        finish_run();
      end
      case_pattern[lane].delete();
      foreach (lines[i])
        case_pattern[lane].push_back(129'(lines[i]));
    end
    if (!read_hex_256({base, ".flash.hex"}, lines) || lines.size() != count) begin
      fail($sformatf("%s.flash.hex does not hold %0d lines", base, count));
      finish_run();
    end
    case_flash.delete();
    foreach (lines[i])
      case_flash.push_back(152'(lines[i]));
    if (!read_hex_256({base, ".prof.hex"}, lines) || lines.size() != count * LANES) begin
      fail($sformatf("%s.prof.hex does not hold %0d lines", base, count * LANES));
      finish_run();
    end
    case_profile.delete();
    foreach (lines[i])
      case_profile.push_back(192'(lines[i]));

    // Hold the bench model to the case files
    for (int f = 0; f < count; f++) begin
      stb_flash flash;
      logic [151:0] result;
      flash = flashes[first_id + f];
      flash.evaluate(cfg);
      result = case_flash[f];
      if (int'(result[151:136]) != flash.peak || (result[135:132] != 0) != flash.sum_error || (result[131:128] != 0) != flash.alarm)
        fail($sformatf("bench model and %s.flash.hex differ on flash %0d: peak %0d alarm %0d", base, f, flash.peak, flash.alarm));
      for (int lane = 0; lane < LANES; lane++) begin
        if (int'(result[64 + 16*lane +: 16]) != flash.total[lane] || int'(result[16*lane +: 16]) != flash.ceiling[lane])
          fail($sformatf("bench model and %s.flash.hex differ on flash %0d lane %0d: S %0d C %0d", base, f, lane, flash.total[lane], flash.ceiling[lane]));
        for (int t = 0; t < 16; t++)
          if (int'(case_profile[LANES*f + lane][12*t +: 12]) != flash.profile[lane][t])
            fail($sformatf("bench model and %s.prof.hex differ on flash %0d lane %0d tick %0d", base, f, lane, t));
        for (int g = 0; g < GROUPS; g++)
          if (case_pattern[lane][GROUPS*f + g] !== {g == 0, flash.pattern[lane][g]})
            fail($sformatf("bench model and %s.pat%0d.hex differ on flash %0d group %0d", base, lane, f, g));
      end
      note($sformatf("%s flash %0d: model agrees with the case files, peak %0d, picks %0d/%0d/%0d",
                     name, f, flash.peak, flash.rule_count[0], flash.rule_count[1], flash.rule_count[2]));
    end
  endtask

  // Write a whole configuration while no flash can start
  task automatic configure(stb_config cfg);
    reg_write(ADDR_MARGIN, 32'(cfg.margin));
    reg_write(ADDR_LIMIT, 32'(cfg.limit));
    for (int k = 0; k < K; k++)
      reg_write(ADDR_ORDER + 8'(k), 32'(cfg.orders[k]));
    note($sformatf("configured: %s", cfg_now.describe()));
  endtask

  // ------------------------------------------------------------------
  // Check registers

  task automatic check_config_registers();
    reg_expect(ADDR_MARGIN, 32'(cfg_now.margin), "MARGIN");
    reg_expect(ADDR_LIMIT, 32'(cfg_now.limit), "COLUMN_LIMIT");
    for (int k = 0; k < K; k++)
      reg_expect(ADDR_ORDER + 8'(k), 32'(cfg_now.orders[k]), $sformatf("ORDER%0d", k));
  endtask

  function automatic logic [31:0] expected_status();
    return {24'h0, expect_drop, 1'b0, 1'b0, expect_column_alarm, expect_refused};
  endfunction

  function automatic logic [31:0] result_value(logic [7:0] address);
    case (address)
      ADDR_STATUS: return expected_status();
      ADDR_PEAK: return 32'(expect_peak);
      ADDR_FLASH_COUNT: return 32'(expect_flash_count);
      ADDR_ALARM_COUNT: return 32'(expect_alarm_count);
      default: return 32'h0;
    endcase
  endfunction

  // Under traffic a read may land on either side of one column check
  task automatic result_expect(input logic [7:0] address, input string name, input bit exact);
    logic [31:0] earlier;
    logic [31:0] later;
    logic [31:0] prior;
    logic [31:0] data;
    longint asked;
    asked = core_cycle;
    earlier = result_value(address);
    prior = prior_result[address[1:0]];
    reg_read(address, data);
    later = result_value(address);
    if (exact && data !== later)
      fail($sformatf("%s (%02h) reads %08h, expected %08h", name, address, data, later));
    if (!exact && data !== earlier && data !== later && !(data === prior && asked - last_check_cycle < 40))
      fail($sformatf("%s (%02h) reads %08h, expected %08h or %08h", name, address, data, earlier, later));
  endtask

  task automatic check_result_registers(bit idle);
    result_expect(ADDR_STATUS, "STATUS", idle);
    result_expect(ADDR_PEAK, "PEAK", idle);
    result_expect(ADDR_FLASH_COUNT, "FLASH_COUNT", idle);
    result_expect(ADDR_ALARM_COUNT, "ALARM_COUNT", idle);
    if (idle)
      reg_expect(ADDR_SLOTS, 32'h0, "SLOTS");
    note($sformatf("registers agree: %0d flashes checked, %0d alarms, peak %0d, status %02h",
                   expect_flash_count, expect_alarm_count, expect_peak, expected_status()));
  endtask

  task automatic check_reset_registers(bit idle);
    reg_expect(ADDR_ID, {24'h535442, 4'(K), 4'h4}, "ID");
    check_config_registers();
    check_result_registers(idle);
  endtask

  // Forget the register model after a core reset
  function automatic void reset_register_model();
    cfg_now.reset();
    expect_refused = 0;
    expect_column_alarm = 0;
    expect_drop = 0;
    expect_flash_count = 0;
    expect_alarm_count = 0;
    expect_peak = 0;
  endfunction

  // ------------------------------------------------------------------
  // Resets

  // Every flash the core still holds is lost, the playing one may be cut
  function automatic void core_reset_outcome();
    foreach (played[i]) begin
      flashes[played[i]].aborted = 1;
      for (int lane = 0; lane < LANES; lane++)
        flashes[played[i]].cut_allowed[lane] = 1;
      note($sformatf("flash %0d aborted by the core reset", played[i]));
    end
    played.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      int keep [$];
      for (int i = 0; i < lane_queue[lane].size(); i++)
        if (flashes[lane_queue[lane][i]].start_cycle <= core_cycle)
          keep.push_back(lane_queue[lane][i]);
      lane_queue[lane] = keep;
    end
    last_start = -1000000;
    foreach (core_order[i]) begin
      flashes[core_order[i]].aborted = 1;
      note($sformatf("flash %0d discarded by the core reset", core_order[i]));
    end
    core_order.delete();
    alarm_due_flash.delete();
    alarm_due_cycle.delete();
    last_flash_last = 0;
    reset_register_model();
  endfunction

  // Bound the groups of the playing and pending flashes that a core reset leaves.
  // Group g enters the pattern FIFO at edge 6 of its word, start + g + 6 in bench
  // cycles. Groups written before the reset must still be sent, and none written
  // from the sixth edge after it, by when the reset has reached the lane pipeline.
  function automatic void core_reset_cuts(longint reset_edge, bit floor);
    foreach (played[i]) begin
      stb_flash flash;
      longint limit;
      flash = flashes[played[i]];
      limit = reset_edge - flash.start_cycle;
      if (limit < 0)
        limit = 0;
      if (limit < flash.group_limit)
        flash.group_limit = int'(limit);
      if (floor && limit - 5 > flash.group_floor)
        flash.group_floor = int'(limit - 5);
    end
  endfunction

  task automatic pulse_core_reset();
    @(negedge core_clk);
    hold_core_reset();
  endtask

  // Hold core_rst_n low from now for the given number of core_clk edges, at least the
  // minimum of 32, and raise it at the negative edge after the last of them
  task automatic hold_core_reset(int cycles = 32);
    core_rst_n = 0;
    in_core_reset = 1;
    flash_rdy_fall = -1;
    core_reset_edge = core_cycle;
    core_reset_cuts(core_cycle, 1);
    core_quiet_from = core_cycle + 6;
    core_quiet_to = core_cycle + cycles;
    rast_quiet_from = rast_edges + 6;
    rast_quiet_to = rast_edges + int'(real'(cycles) * core_period / rast_period);
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    core_release_cycle = core_cycle;
    note($sformatf("flash_rdy at 0 from edge %0d of the core reset", flash_rdy_fall));
    core_reset_outcome();
    core_cycles(4);
    in_core_reset = 0;
  endtask

  task automatic pulse_rast_reset();
    @(negedge rast_clk);
    rast_rst_n = 0;
    rast_quiet_from = rast_edges + 4;
    rast_quiet_to = rast_edges + 8;
    repeat (8) @(posedge rast_clk);
    @(negedge rast_clk);
    rast_rst_n = 1;
  endtask

  task automatic pulse_tx_reset(int lane);
    @(negedge tx_clk[lane]);
    tx_rst_n[lane] = 0;
    repeat (32) @(posedge tx_clk[lane]);
    @(negedge tx_clk[lane]);
    tx_rst_n[lane] = 1;
  endtask

  // Mark the flashes a lane may lose to a tx reset or a stopped clock
  function automatic void lane_loses_current(int lane);
    lane_disturbed[lane] = 1;
    if (lane_current[lane] >= 0) begin
      flashes[lane_current[lane]].cut_allowed[lane] = 1;
      flashes[lane_current[lane]].tx_lost[lane] = 1;
    end
    for (int i = 0; i < lane_queue[lane].size(); i++)
      if (flashes[lane_queue[lane][i]].start_cycle <= core_cycle + 8) begin
        flashes[lane_queue[lane][i]].cut_allowed[lane] = 1;
        flashes[lane_queue[lane][i]].tx_lost[lane] = 1;
      end
  endfunction

  // Check that dose_ready rises as soon as both sides of the intake are out of a reset
  // of all domains, which leaves the FIFO empty. The core domain leaves it on the third
  // core_clk edge, and its notice reaches the rasterizer side through two flops.
  event intake_released;

  // Run the check from a process of its own, since a fork would move the random
  // draws of the test that follows
  initial
    forever begin
      @(intake_released);
      check_intake_release();
    end

  task automatic check_intake_release();
    repeat (3) @(posedge core_clk);
    repeat (2) @(posedge rast_clk);
    @(negedge rast_clk);
    if (dose_ready !== 1'b1)
      fail("dose_ready is not 1 two rast_clk cycles after the core left a reset of all domains");
  endtask

  // All domains together, from a ctl_clk negative edge, for 8 ctl_clk cycles. A tx_lag
  // starts the other resets at once and holds the tx_clk resets back by that many core_clk
  // cycles, so the lane cores are in reset before the tx reset notice reaches them.
  task automatic pulse_all_resets(bit noise, int tx_lag = 0);
    if (tx_lag == 0)
      @(negedge ctl_clk);
    else
      @(negedge core_clk);
    reset_noise = noise;
    core_rst_n = 0;
    rast_rst_n = 0;
    ctl_rst_n = 0;
    if (tx_lag == 0)
      tx_rst_n = '0;
    in_core_reset = 1;
    in_ctl_reset = 1;
    for (int lane = 0; lane < LANES; lane++)
      lane_loses_current(lane);
    core_quiet_from = core_cycle + 6;
    core_quiet_to = core_cycle + int'(8.0 * ctl_period / core_period) - 1;
    rast_quiet_from = rast_edges + 6;
    rast_quiet_to = rast_edges + int'(8.0 * ctl_period / rast_period) - 1;
    ctl_quiet_from = ctl_edges + 4;
    ctl_quiet_to = ctl_edges + 8;
    core_reset_cuts(core_cycle, 0);
    reg_req = 0;
    if (tx_lag > 0) begin
      repeat (tx_lag) @(posedge core_clk);
      @(negedge core_clk);
      tx_rst_n = '0;
      core_quiet_to += tx_lag;
      @(posedge ctl_clk);
    end
    repeat (8) @(posedge ctl_clk);
    @(negedge ctl_clk);
    core_rst_n = 1;
    rast_rst_n = 1;
    ctl_rst_n = 1;
    tx_rst_n = '1;
    reset_noise = 0;
    -> intake_released;
    core_reset_outcome();
    for (int lane = 0; lane < LANES; lane++)
      lane_sealed[lane] = 1;
    in_core_reset = 0;
    in_ctl_reset = 0;
  endtask

  // ------------------------------------------------------------------
  // Start every run

  function automatic void pick_phases();
    rast_phase = real'($urandom_range(1590, 10)) / 1000.0 * rast_period / 1.6;
    ctl_phase = real'($urandom_range(19900, 100)) / 1000.0 * ctl_period / 20.0;
    for (int lane = 0; lane < LANES; lane++)
      tx_phase[lane] = real'($urandom_range(963, 37)) / 1000.0 * tx_period;
    note($sformatf("phases: rast %0.3f ctl %0.3f tx %0.3f %0.3f %0.3f %0.3f ns",
                   rast_phase, ctl_phase, tx_phase[0], tx_phase[1], tx_phase[2], tx_phase[3]));
  endfunction

  task automatic power_up(bit noise);
    // Hold every reset for 8 ctl_clk cycles with the clocks running
    core_rst_n = 0;
    rast_rst_n = 0;
    ctl_rst_n = 0;
    tx_rst_n = '0;
    reset_noise = noise;
    in_core_reset = 1;
    in_ctl_reset = 1;
    clocks_go = 1;
    repeat (8) @(posedge ctl_clk);
    @(negedge ctl_clk);
    core_rst_n = 1;
    rast_rst_n = 1;
    ctl_rst_n = 1;
    tx_rst_n = '1;
    reset_noise = 0;
    in_core_reset = 0;
    in_ctl_reset = 0;
    -> intake_released;
    note("resets released");
    core_cycles(12);
    x_check_on = 1;
  endtask

  // ------------------------------------------------------------------
  // Run the tests

  // Full-rate stream of a case, flash_go answered at once
  task automatic play_case(string name);
    int first_id;
    int count;
    stb_config cfg;
    load_case(name, first_id, count, cfg);
    quiet_handshake(4000);
    cfg_now = cfg.copy();
    configure(cfg);
    for (int f = 0; f < count; f++) begin
      flashes[first_id + f].label = $sformatf("%s %0d", name, f);
      plan(first_id + f);
    end
    stall_percent = 0;
    go_mode = GO_HOLD;
    drain(count * 600 + 4000);
    check_result_registers(1);
  endtask

  task automatic run_workload();
    int first;
    real total;
    int intervals;
    note("workload: full-rate stream, flash_go answered at once");
    peak_watch = 1;
    play_case("workload");
    peak_watch = 0;

    // Average the interval between first words over the lanes
    total = 0.0;
    intervals = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      int n;
      n = first_word_time[lane].size();
      if (n >= 2) begin
        total += first_word_time[lane][n-1] - first_word_time[lane][0];
        intervals += n - 1;
      end
    end
    if (intervals < 4 * 15) begin
      fail("workload: fewer than 16 flashes reached the pattern ports");
    end else begin
      real mean;
      int figure;
      mean = total / real'(intervals) / tx_period;
      figure = int'(mean);
      if (real'(figure) < mean - 0.001)
        figure++;
      note($sformatf("mean interval between first words %0.3f tx_clk cycles", mean));
      $display("FIGURE flash_cycles %0d", figure);
      if (figure > 256)
        note("flash_cycles is above the goal of 256");
    end
  endtask

  // Read PEAK after every flash while the workload runs
  initial begin
    forever begin
      @(flash_last_event);
      if (peak_watch && !reg_active) begin
        int peak;
        int second;
        logic [31:0] data;
        peak = expect_peak;
        core_cycles(30);
        second = expect_peak;
        reg_read(ADDR_PEAK, data);
        if (int'(data) != peak && int'(data) != second && int'(data) != expect_peak)
          fail($sformatf("PEAK reads %0d after a flash with peak %0d", data, peak));
      end
    end
  end

  task automatic run_cases();
    string names [3] = '{"margin", "orders", "skewed"};
    foreach (names[i]) begin
      note($sformatf("case %s", names[i]));
      play_case(names[i]);
      if (expect_column_alarm) begin
        note("clearing COLUMN_ALARM");
        reg_write(ADDR_STATUS, 32'h2);
        reg_expect(ADDR_STATUS, expected_status(), "STATUS after clearing COLUMN_ALARM");
      end
    end
  endtask

  task automatic run_random();
    int flash_total;
    stb_config cfg;
    note("random: stalls on dose_valid, delays on flash_go, random settings");
    cfg = new();
    cfg.margin = ($urandom_range(3) == 0) ? $urandom_range(4095, 3000) : $urandom_range(40);
    cfg.limit = $urandom_range(8192, 4200);
    for (int k = 0; k < K; k++) begin
      if ($urandom_range(1)) begin
        int planes [$] = '{0, 1, 2, 3};
        planes.shuffle();
        cfg.orders[k] = {2'(planes[3]), 2'(planes[2]), 2'(planes[1]), 2'(planes[0])};
      end
    end
    cfg_now = cfg.copy();
    configure(cfg);

    stall_percent = $urandom_range(60, 5);
    go_delay_max = $urandom_range(400, 20);
    go_noise = 1;
    go_mode = GO_RANDOM;
    raster_garbage = 1;
    note($sformatf("stall %0d%%, flash_go delay up to %0d cycles", stall_percent, go_delay_max));
    flash_total = 10;
    for (int f = 0; f < flash_total; f++)
      plan(random_flash($urandom_range(6)));

    // Read constant registers under traffic
    for (int i = 0; i < 6; i++) begin
      core_cycles($urandom_range(600, 100));
      reg_expect(ADDR_ID, {24'h535442, 4'(K), 4'h4}, "ID");
      reg_expect(ADDR_MARGIN, 32'(cfg_now.margin), "MARGIN");
    end
    drain(flash_total * 2500);
    check_result_registers(1);
    check_config_registers();
  endtask

  task automatic seal_lanes_later(int cycles);
    fork
      begin
        core_cycles(cycles);
        for (int lane = 0; lane < LANES; lane++)
          lane_sealed[lane] = 1;
      end
    join_none
  endtask

  task automatic run_reset_core();
    int id;
    int batch;
    logic [31:0] data;
    stb_config cfg;
    note("core reset in mid-fill and at group 100 of a playing flash");
    cfg = new();
    cfg.margin = 7;
    cfg.limit = 6000;
    cfg.orders[0] = 8'h39;
    cfg_now = cfg.copy();
    configure(cfg);
    batch = flashes.size();
    for (int f = 0; f < 10; f++)
      plan(random_flash(f % 3));
    go_mode = GO_HOLD;

    // Reset in mid-fill, three flashes ready and the port at transfer 60 of the sixth
    while (accepted_count < 2)
      @(posedge core_clk);
    go_mode = GO_OFF;
    id = batch + 5;
    while (!(offer_flash == id && port_count == 60))
      @(posedge rast_clk);
    note($sformatf("core reset at transfer 60 of flash %0d", id));
    fork
      pulse_core_reset();
      begin
        // Raise flash_go in the first cycle after the reset
        @(posedge core_rst_n);
        go_mode = GO_HOLD;
      end
      begin
        // Start an access that waits through the reset
        core_cycles(6);
        reg_read(ADDR_MARGIN, data);
        if (data !== 32'h0)
          fail($sformatf("MARGIN read across the core reset gives %08h, expected 0", data));
        if (core_cycle <= core_release_cycle)
          fail("reg_ack rose before the core reset ended");
      end
    join
    seal_lanes_later(40);
    check_reset_registers(0);
    drain(10 * 2500);

    // Reset at group 100 of a flash that plays alone, the port held in mid-flash
    go_mode = GO_OFF;
    configure(cfg);
    batch = flashes.size();
    for (int f = 0; f < 3; f++)
      plan(random_flash(f % 3));
    while (!(offer_flash == batch + 2 && port_count == 64))
      @(posedge rast_clk);
    stream_hold = 1;
    go_mode = GO_ONCE;
    while (played.size() == 0)
      @(posedge core_clk);
    id = played[0];
    while (core_cycle < flashes[id].start_cycle + 2 * 50 + 4)
      @(posedge core_clk);
    go_mode = GO_HOLD;
    note($sformatf("core reset at group 100 of flash %0d", id));
    pulse_core_reset();
    seal_lanes_later(40);
    for (int f = 0; f < 3; f++)
      plan(random_flash(f % 3));
    stream_hold = 0;
    reg_expect(ADDR_FLASH_COUNT, 0, "FLASH_COUNT after the core reset");
    drain(4 * 2500);
    for (int lane = 0; lane < LANES; lane++) begin
      if (flashes[id].received[lane] < 96)
        fail($sformatf("lane %0d: %0d words of flash %0d sent, the pattern FIFO held more at the core reset",
                       lane, flashes[id].received[lane], id));
      note($sformatf("lane %0d: %0d words of the flash cut at group 100 sent", lane, flashes[id].received[lane]));
    end
    check_result_registers(1);
    check_config_registers();
  endtask

  task automatic run_reset_rast_ctl();
    logic [31:0] data;
    int id;
    int batch;
    note("rast_clk reset in mid-flash and at the last transfer, ctl_clk reset with an access pending");
    batch = flashes.size();
    for (int f = 0; f < 10; f++)
      plan(random_flash(0));
    go_mode = GO_HOLD;

    // Reset the rasterizer at transfer 62 of the fourth flash, so the next first
    // transfer lands in intake entry 2 rather than entry 0
    id = batch + 3;
    while (!(offer_flash == id && port_count == 62))
      @(posedge rast_clk);
    note($sformatf("rast_clk reset at transfer 62 of flash %0d", id));
    pulse_rast_reset();
    if (port_count != 0 || !flashes[id].aborted)
      fail("bench: the rasterizer did not restart");

    // Reset it while the last transfer of a flash waits
    id = batch + 5;
    do begin
      @(posedge rast_clk);
      #(rast_period / 16.0);
    end while (!(offer_flash == id && offer_word == WORDS - 1 && dose_valid));
    note($sformatf("rast_clk reset with transfer 127 of flash %0d offered, which is then lost", id));
    pulse_rast_reset();
    if (!flashes[id].aborted)
      fail("bench: the flash without its last transfer is still expected");

    // Reset it right after the last transfer of a flash
    id = batch + 7;
    do begin
      @(posedge rast_clk);
      #(rast_period / 16.0);
    end while (!(last_taken_flash == id && last_taken_word == WORDS - 1));
    note($sformatf("rast_clk reset right after transfer 127 of flash %0d, which stays", id));
    pulse_rast_reset();
    if (flashes[id].aborted)
      fail("bench: the complete flash was dropped");
    drain(10 * 2500);

    // Reset ctl_clk while a write of MARGIN is pending
    quiet_handshake(2000);
    for (int f = 0; f < 4; f++)
      plan(random_flash(f % 3));
    @(posedge ctl_clk);
    #(ctl_period / 4.0);
    reg_req = 1;
    reg_we = 1;
    reg_addr = ADDR_MARGIN;
    reg_wdata = 32'h123;
    reg_active = 1;
    reg_active_write = 1;
    @(posedge ctl_clk);
    #(ctl_period / 4.0);
    note("ctl_clk reset with a MARGIN write pending");
    ctl_rst_n = 0;
    in_ctl_reset = 1;
    reg_req = 0;
    ctl_quiet_from = ctl_edges + 4;
    ctl_quiet_to = ctl_edges + 8;
    repeat (8) @(posedge ctl_clk);
    @(negedge ctl_clk);
    ctl_rst_n = 1;
    reg_active = 0;
    reg_active_write = 0;
    in_ctl_reset = 0;
    cfg_now.margin = 'h123;
    reg_expect(ADDR_MARGIN, 32'h123, "MARGIN after the abandoned write");
    go_mode = GO_HOLD;
    drain(4 * 2500);
    check_result_registers(1);
    check_config_registers();
  endtask

  task automatic run_reset_tx();
    logic [31:0] data;
    note("each tx_clk reset alone, in mid-flash");
    for (int f = 0; f < 12; f++)
      plan(random_flash(f % 3));
    go_mode = GO_HOLD;
    for (int lane = 0; lane < LANES; lane++) begin
      int id;
      while (!(lane_current[lane] >= 0 && lane_count[lane] == 100))
        @(posedge core_clk);
      id = lane_current[lane];
      note($sformatf("tx_clk reset of lane %0d at group 100 of flash %0d", lane, id));
      lane_loses_current(lane);
      expect_drop[lane] = 1;
      pulse_tx_reset(lane);
      lane_sealed[lane] = 1;

      // Read STATUS right after the reset
      reg_read(ADDR_STATUS, data);
      if (!data[4 + lane])
        fail($sformatf("PATTERN_DROP of lane %0d is not set after its tx_clk reset", lane));
      if ((data[7:4] & ~expect_drop) != 0)
        fail($sformatf("PATTERN_DROP reads %b, expected %b", data[7:4], expect_drop));

      // Clear the bit once the next flash is sent
      while (lane_current[lane] == id || lane_current[lane] < 0)
        @(posedge core_clk);
      reg_write(ADDR_STATUS, 32'(1 << (4 + lane)));
      reg_expect(ADDR_STATUS, expected_status(), "STATUS after clearing PATTERN_DROP");
    end
    drain(12 * 2500);
    check_result_registers(1);
  endtask

  // Reset all domains with four transfers taken since the intake pointers were
  // cleared, where a read pointer left uncleared shows the FIFO full. The parity
  // moves the release by half a rast_clk period against the core edges.
  task automatic reset_at_pointer_four(int parity);
    int taken;
    taken = transfers_taken;
    stream_limit = taken + 4;
    plan(random_flash(0));
    while (transfers_taken < taken + 4)
      @(posedge rast_clk);
    core_cycles(20);
    @(posedge ctl_clk);
    while (ctl_edges % 2 != parity)
      @(posedge ctl_clk);
    note("all resets together with four transfers taken since the pointers were cleared");

    // Keep dose_valid at 0 here, since noise taken before the reset reaches the intake moves the pointers
    pulse_all_resets(0);
    drop_partial_port_flash();
    stream_limit = 32'h7FFFFFFF;
    check_reset_registers(1);
  endtask

  task automatic run_reset_all();
    logic [31:0] data;
    note("all resets together, from a random start");

    reset_at_pointer_four(0);
    reset_at_pointer_four(1);

    for (int f = 0; f < 6; f++)
      plan(random_flash($urandom_range(6)));
    stall_percent = $urandom_range(30);
    go_mode = GO_HOLD;
    for (int round = 0; round < 2; round++) begin
      int wait_cycles;
      wait_cycles = $urandom_range(1500, 300);
      core_cycles(wait_cycles);
      note($sformatf("all resets together after %0d cycles", wait_cycles));
      fork
        pulse_all_resets(1);
      join
      drop_partial_port_flash();

      // Read registers from the first cycle after the resets
      check_reset_registers(0);
      for (int f = 0; f < 4; f++)
        plan(random_flash($urandom_range(6)));
    end
    drain(10 * 2500);
    check_result_registers(1);
  endtask

  // Reset all domains with the tx_clk resets 8 core_clk cycles behind the others, while the
  // first groups of a flash are in the pattern FIFOs. The pattern FIFO pointers are then
  // cleared only in the overlap of the core reset and the tx reset notice, and no old
  // word, the first one of that flash included, may be sent after the release.
  task automatic run_reset_staggered();
    int id;
    note("all resets together, the tx_clk resets 8 core_clk cycles late, at group 8 of a flash");
    quiet_handshake(4000);
    pulse_all_resets(0);
    check_reset_registers(1);
    id = flashes.size();
    plan(random_flash(0));
    while (core_order.size() == 0)
      @(posedge core_clk);
    go_mode = GO_ONCE;
    while (played.size() == 0)
      @(posedge core_clk);
    while (core_cycle < flashes[id].start_cycle + 14)
      @(posedge core_clk);
    note($sformatf("resets in group %0d of flash %0d on lane 0", lane_count[0], id));
    pulse_all_resets(0, 8);
    check_reset_registers(1);
    for (int f = 0; f < 2; f++)
      plan(random_flash(f));
    go_mode = GO_HOLD;
    drain(2 * 2500);
    check_result_registers(1);
  endtask

  // Write a register while one flash plays and none waits
  task automatic write_during_play(input logic [7:0] address, input logic [31:0] data, input string name);
    int id;
    quiet_handshake(2000);
    for (int f = 0; f < 3; f++)
      plan(random_flash(f));
    while (core_order.size() < 2)
      @(posedge core_clk);
    go_mode = GO_ONCE;
    while (played.size() == 0)
      @(posedge core_clk);
    id = played[0];
    reg_write(address, data);
    if (core_cycle > flashes[id].start_cycle + 250)
      fail($sformatf("bench: the %s write did not finish while flash %0d played", name, id));
    note($sformatf("%s written during flash %0d, which keeps the old value", name, id));
    go_mode = GO_HOLD;
    drain(3 * 2500);
  endtask

  task automatic run_orders();
    logic [31:0] data;
    logic [7:0] bad_codes [4] = '{8'h00, 8'hE5, 8'hAA, 8'hFF};
    note("invalid order writes in mid-traffic, margin writes");
    for (int f = 0; f < 6; f++)
      plan(random_flash(f % 6));
    go_mode = GO_HOLD;
    @(flash_last_event);

    // Write refused codes under traffic
    note("writing codes that are not permutations");
    for (int k = 0; k < K; k++) begin
      reg_write(ADDR_ORDER + 8'(k), {24'hABCDEF, bad_codes[k % 4]});
      reg_expect(ADDR_ORDER + 8'(k), 32'(cfg_now.orders[k]), $sformatf("ORDER%0d after a refused write", k));
    end
    reg_expect(ADDR_STATUS, expected_status(), "STATUS after refused writes");
    reg_write(ADDR_STATUS, 32'h1);
    reg_expect(ADDR_STATUS, expected_status(), "STATUS after clearing ORDER_REFUSED");
    drain(6 * 2500);

    // Write valid codes with upper bits set
    quiet_handshake(2000);
    note("writing valid orders with bits above 7 set");
    reg_write(ADDR_ORDER, 32'h12345678);
    reg_write(ADDR_ORDER + 1, 32'h39);
    check_config_registers();
    reg_expect(ADDR_STATUS, expected_status(), "STATUS after valid order writes");

    // Try unlisted addresses
    note("reading and writing unlisted addresses");
    reg_write(ADDR_ORDER + 8'(K), 32'hE4);
    for (int a = 8 + K; a < 16; a++)
      reg_expect(8'(a), 32'h0, $sformatf("unlisted %02h", a));
    reg_write(8'h20, 32'hFFFFFFFF);
    reg_expect(8'h20, 32'h0, "unlisted 20");
    reg_expect(8'hFF, 32'h0, "unlisted FF");
    check_config_registers();

    // Write MARGIN while every slot is ready
    note("waiting for four ready slots");
    for (int f = 0; f < 6; f++)
      plan(random_flash(f % 2 == 0 ? 4 : 2));
    for (int tries = 0; tries < 100; tries++) begin
      reg_read(ADDR_SLOTS, data);
      if (data == 32'hAA)
        break;
    end
    if (data != 32'hAA)
      fail($sformatf("SLOTS reads %02h, expected AA with four flashes waiting", data));
    note("writing MARGIN with every slot ready");
    reg_write(ADDR_MARGIN, 32'd4000);
    reg_expect(ADDR_MARGIN, 32'd4000, "MARGIN");
    go_mode = GO_HOLD;
    drain(6 * 2500);

    // Write MARGIN, then ORDER1, each while a flash plays
    write_during_play(ADDR_MARGIN, 32'd3, "MARGIN");
    write_during_play(ADDR_ORDER + 8'd1, 32'hD8, "ORDER1");
    check_result_registers(1);
    check_config_registers();
  endtask

  // Reset one lane's tx_clk domain alone while the first groups of a flash are in its FIFO
  task automatic run_reset_tx_early();
    logic [31:0] data;
    note("each tx_clk reset alone, 12 cycles after the first read of a flash");
    for (int lane = 0; lane < LANES; lane++) begin
      int id;
      id = flashes.size();
      plan(random_flash(lane % 3));
      while (core_order.size() == 0)
        @(posedge core_clk);
      go_mode = GO_ONCE;
      while (played.size() == 0)
        @(posedge core_clk);
      while (core_cycle < flashes[id].start_cycle + 12)
        @(posedge core_clk);
      note($sformatf("tx_clk reset of lane %0d in group %0d of flash %0d", lane, lane_count[lane], id));
      lane_loses_current(lane);
      expect_drop[lane] = 1;
      pulse_tx_reset(lane);
      lane_sealed[lane] = 1;
      quiet_handshake(2000);

      // Send the next flash whole, then clear the drop
      plan(random_flash(lane % 3));
      go_mode = GO_HOLD;
      drain(2500);
      reg_expect(ADDR_STATUS, expected_status(), "STATUS after the early tx_clk reset");
      reg_write(ADDR_STATUS, 32'(1 << (4 + lane)));
      go_mode = GO_OFF;
    end
    check_result_registers(1);
  endtask

  // Hold one lane's tx_clk low while the first groups of a flash enter its FIFO. The
  // flash must then start with more than four words present and still arrive whole.
  task automatic run_tx_pause();
    note("each tx_clk held low for 10 cycles from the third cycle after the first read of a flash");
    for (int lane = 0; lane < LANES; lane++) begin
      int id;
      id = flashes.size();
      plan(random_flash(lane % 3));
      while (core_order.size() == 0)
        @(posedge core_clk);
      go_mode = GO_ONCE;
      while (played.size() == 0)
        @(posedge core_clk);
      while (core_cycle < flashes[id].start_cycle + 3)
        @(posedge core_clk);
      flashes[id].late_allowed[lane] = 1;
      tx_running[lane] = 0;
      core_cycles(10);
      tx_running[lane] = 1;
      note($sformatf("tx_clk of lane %0d restarted in flash %0d", lane, id));
      quiet_handshake(2000);
    end
    check_result_registers(1);
  endtask

  task automatic run_tx_stop();
    int id;
    note("tx_clk of lane 2 stopped until its FIFO overflows");
    id = flashes.size() + 2;
    for (int f = 0; f < 6; f++)
      plan(random_flash(f % 3));
    go_mode = GO_HOLD;
    while (!(lane_current[2] == id && lane_count[2] >= 60))
      @(posedge core_clk);
    tx_running[2] = 0;
    lane_loses_current(2);
    expect_drop[2] = 1;
    note($sformatf("tx_clk of lane 2 stopped in flash %0d", id));
    core_cycles(100);
    tx_running[2] = 1;
    note("tx_clk of lane 2 restarted");
    repeat (40) @(posedge tx_clk[2]);
    lane_sealed[2] = 1;
    drain(6 * 2500);
    check_result_registers(1);
  endtask

  task automatic single_flash(int kind);
    logic [31:0] data;
    int slot;
    slot = expect_flash_count % 4;
    plan(random_flash(kind));
    go_mode = GO_HOLD;
    while (played.size() == 0)
      @(posedge core_clk);
    reg_read(ADDR_SLOTS, data);
    if (data !== 32'(3 << (2 * slot)))
      fail($sformatf("SLOTS reads %02h while flash %0d plays, expected slot %0d playing", data, played[0], slot));
    drain(2500);
    core_cycles(300);
    reg_expect(ADDR_PEAK, 32'(expect_peak), "PEAK");
    reg_expect(ADDR_FLASH_COUNT, 32'(expect_flash_count), "FLASH_COUNT");
  endtask

  task automatic run_review();
    note("review cases: alternating, overfull, single flash, orders and margin");
    play_case("alternating");
    if (expect_alarm_count != 0)
      fail("alternating flashes raised an alarm in the bench model");
    play_case("overfull");
    note("a single flash, then idle");
    single_flash(0);
    run_orders();
  endtask

  // Place every plane order at every table position once over 24 tables
  function automatic void order_tables(ref logic [7:0] tables [24][6]);
    logic [7:0] codes [$];
    for (int code = 0; code < 256; code++)
      if (order_is_permutation(8'(code)))
        codes.push_back(8'(code));
    codes.shuffle();
    for (int round = 0; round < 24; round++)
      for (int k = 0; k < 6; k++)
        tables[round][k] = codes[(round + 4 * k) % 24];
  endfunction

  task automatic run_headroom();
    logic [7:0] tables [24][6];
    int levels [3];
    stb_config cfg;
    note("headroom near the ceiling: light flashes, every order at every position, margins 0 to 6");
    play_case("headroom");
    play_case("headroom_orders");
    play_case("headroom_ledge");

    // Play three ledge flashes and three light flashes under each table
    levels = '{0, 0, 0};
    order_tables(tables);
    for (int round = 0; round < 24; round++) begin
      int first;
      cfg = new();
      for (int k = 0; k < K; k++)
        cfg.orders[k] = tables[round][k];
      cfg.margin = (round % 3 == 0) ? 0 : $urandom_range(6);
      quiet_handshake(4000);
      cfg_now = cfg.copy();
      configure(cfg);
      first = flashes.size();
      for (int f = 0; f < 3; f++) begin
        plan(ledge_flash());
        plan(tight_flash(3 * round + f));
      end
      go_mode = GO_HOLD;
      drain(6 * 600 + 4000);
      for (int f = first; f < flashes.size(); f++)
        for (int r = 0; r < 3; r++)
          levels[r] += flashes[f].rule_count[r];
      note($sformatf("table %0d done, picks so far at levels 1/2/3: %0d/%0d/%0d", round, levels[0], levels[1], levels[2]));
    end
    if (levels[1] == 0 || levels[2] == 0)
      fail($sformatf("light flashes reached pick levels 1/2/3 only %0d/%0d/%0d times", levels[0], levels[1], levels[2]));
    check_result_registers(1);
    check_config_registers();
  endtask

  task automatic run_single();
    note("single flashes, each followed by idle, at several tx_clk phases");
    for (int round = 0; round < 8; round++) begin
      // Move every lane to a new phase while idle
      for (int lane = 0; lane < LANES; lane++) begin
        real target;
        target = real'(((round * 173 + lane * 251) % 900) + 50) / 1000.0 * tx_period;
        tx_stretch[lane] = target - tx_phase[lane];
        if (tx_stretch[lane] <= 0.0)
          tx_stretch[lane] += tx_period;
        tx_phase[lane] = target;
      end
      core_cycles(20);
      note($sformatf("round %0d, tx phases %0.3f %0.3f %0.3f %0.3f ns", round, tx_phase[0], tx_phase[1], tx_phase[2], tx_phase[3]));
      single_flash(round % 7);
    end
    check_result_registers(1);
  endtask

  // ------------------------------------------------------------------
  // Requests that meet in one cycle

  // Raise reg_req on the ctl_clk edge the given number of edges ahead, and accept the
  // waiting flash go_shift core cycles after that edge. The ctl_clk period is exactly
  // 20 core_clk periods, so the access lands at a fixed core cycle after its edge.
  task automatic aligned_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                input int edges, input int go_shift, output logic [31:0] read_data);
    while (reg_lock)
      @(posedge ctl_clk);
    @(posedge ctl_clk);
    go_at_cycle = core_cycle + longint'(edges * int'(ctl_period / core_period + 0.5)) + go_shift;
    go_mode = GO_AT;
    repeat (edges - 1)
      @(posedge ctl_clk);
    reg_access(write, address, data, read_data);
    while (core_cycle <= go_at_cycle)
      @(posedge core_clk);
    go_mode = GO_OFF;
  endtask

  // Have one flash ready while nothing plays
  task automatic ready_alone(int kind);
    go_mode = GO_OFF;
    plan(random_flash(kind));
    while (!(flash_rdy === 1'b1 && played.size() == 0 && core_order.size() == 1))
      @(posedge core_clk);
  endtask

  task automatic wait_played();
    while (played.size() > 0)
      @(posedge core_clk);
    core_cycles(40);
  endtask

  function automatic bit slots_playing(logic [31:0] slots);
    for (int s = 0; s < 4; s++)
      if (slots[2*s +: 2] == 2'd3)
        return 1;
    return 0;
  endfunction

  // Find the go_shift at which a read lands in the cycle of the flash start: the first
  // at which SLOTS does not yet show the flash playing
  int meet_shift = -1;

  task automatic find_meet_shift();
    logic [31:0] data;
    meet_shift = -1;
    for (int shift = 12; shift <= 40 && meet_shift < 0; shift++) begin
      ready_alone(0);
      aligned_access(0, ADDR_SLOTS, 32'h0, 1, shift, data);
      if (!slots_playing(data))
        meet_shift = shift;
      wait_played();
    end
    if (meet_shift < 0) begin
      fail("no flash start from 12 to 40 core cycles after reg_req rose came after the read");
      finish_run();
    end
    note($sformatf("a read lands in the start cycle of a flash accepted %0d core cycles after its ctl_clk edge", meet_shift));
  endtask

  // Write ORDER0 one cycle before, in and after the start cycle, then MARGIN in it.
  // The margin is high, so every group takes candidate 0 and shows which table played.
  task automatic run_start_meets_write();
    logic [31:0] data;
    stb_config cfg;
    note("register writes against a flash start");
    quiet_handshake(4000);
    cfg = new();
    cfg.margin = 4000;
    cfg_now = cfg.copy();
    configure(cfg);
    find_meet_shift();
    for (int step = -1; step <= 1; step++) begin
      logic [7:0] old_code;
      logic [7:0] new_code;
      old_code = cfg_now.orders[0];
      new_code = (old_code == 8'h1B) ? 8'h8D : 8'h1B;
      ready_alone(0);
      cfg_now.orders[0] = (step > 0) ? new_code : old_code;
      aligned_access(1, ADDR_ORDER, 32'(new_code), 1, meet_shift + step, data);
      cfg_now.orders[0] = new_code;
      note($sformatf("ORDER0 written in cycle %0d of the start, flash %0d expects %02h", -step,
                     flashes.size() - 1, (step > 0) ? new_code : old_code));
      wait_played();
    end
    ready_alone(0);
    aligned_access(1, ADDR_MARGIN, 32'd0, 1, meet_shift, data);
    cfg_now.margin = 0;
    note("MARGIN written in the start cycle, the flash keeps 4000");
    wait_played();
    check_config_registers();
  endtask

  // Place a read of ALARM_COUNT around the update by the column check of an alarming
  // flash, find the first start at which it returns the old value, and there clear
  // COLUMN_ALARM a cycle before, in and after the cycle that sets it again.
  task automatic result_probe(input bit write, input logic [7:0] address, input logic [31:0] data,
                              input int shift, output logic [31:0] read_data);
    ready_alone(0);
    aligned_access(write, address, data, 16, shift, read_data);
    wait_played();
  endtask

  task automatic run_result_meets_access();
    logic [31:0] data;
    logic [31:0] count_before;
    int low;
    int high;
    stb_config cfg;
    note("reads and status clears against the update of a column check");
    quiet_handshake(4000);
    cfg = new();
    cfg.limit = 0;
    cfg_now = cfg.copy();
    configure(cfg);
    if (meet_shift < 0)
      find_meet_shift();

    // Bisect between a start early enough and one too late for the read
    low = meet_shift - 300;
    high = meet_shift - 250;
    count_before = 32'(expect_alarm_count);
    result_probe(0, ADDR_ALARM_COUNT, 32'h0, low, data);
    if (data !== count_before + 1)
      fail($sformatf("ALARM_COUNT reads %0d with the check well count_before the read, expected %0d", data, count_before + 1));
    count_before = 32'(expect_alarm_count);
    result_probe(0, ADDR_ALARM_COUNT, 32'h0, high, data);
    if (data !== count_before)
      fail($sformatf("ALARM_COUNT reads %0d with the check well after the read, expected %0d", data, count_before));
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      count_before = 32'(expect_alarm_count);
      result_probe(0, ADDR_ALARM_COUNT, 32'h0, middle, data);
      if (data === count_before + 1)
        low = middle;
      else if (data === count_before)
        high = middle;
      else begin
        fail($sformatf("ALARM_COUNT reads %0d, expected %0d or %0d", data, count_before, count_before + 1));
        break;
      end
    end
    note($sformatf("the read meets the update with the flash accepted %0d cycles after its ctl_clk edge", high));

    // Read the other results in the cycle of the update and the cycle after it
    for (int step = 0; step <= 1; step++) begin
      logic [31:0] old_count;
      logic [31:0] old_peak;
      old_count = 32'(expect_flash_count);
      result_probe(0, ADDR_FLASH_COUNT, 32'h0, high - step, data);
      if (data !== (step ? old_count + 1 : old_count))
        fail($sformatf("FLASH_COUNT read %0d cycles after its update gives %0d, expected %0d", step, data, step ? old_count + 1 : old_count));
      old_peak = 32'(expect_peak);
      result_probe(0, ADDR_PEAK, 32'h0, high - step, data);
      if (data !== (step ? 32'(expect_peak) : old_peak))
        fail($sformatf("PEAK read %0d cycles after its update gives %0d, expected %0d", step, data, step ? expect_peak : old_peak));
    end

    // Setting wins over a clear in the same cycle
    for (int step = -1; step <= 1; step++) begin
      result_probe(1, ADDR_STATUS, 32'h2, high - step, data);
      expect_column_alarm = step <= 0;
      reg_expect(ADDR_STATUS, expected_status(), $sformatf("STATUS after a clear %0d cycles after COLUMN_ALARM was set", step));
    end
    reg_write(ADDR_STATUS, 32'h2);
    check_result_registers(1);
  endtask

  // Lane 0 flashes in which one group overloads only tick 2 of the candidate at
  // position k, which places plane 1 there, while a candidate after it fits. Each
  // position k has its own table and small front of groups, found with the model.
  function automatic int tick_edge_flash(int position, output stb_config cfg);
    int id;
    stb_flash flash;
    int count [6];
    int dose [6];
    int groups;
    logic [7:0] tables [6][6] = '{
      '{8'hE4, 8'h1B, 8'h8D, 8'h72, 8'h63, 8'h78},
      '{8'hE4, 8'hE4, 8'h1B, 8'h8D, 8'h72, 8'h63},
      '{8'hE4, 8'hE4, 8'hE4, 8'h1B, 8'h8D, 8'h72},
      '{8'hE4, 8'hE4, 8'hE4, 8'hE4, 8'h1B, 8'h8D},
      '{8'hC9, 8'hD8, 8'hE1, 8'h72, 8'hE4, 8'h27},
      '{8'h39, 8'h9C, 8'hE1, 8'h1E, 8'h63, 8'hE4}};
    cfg = new();
    for (int k = 0; k < 6; k++)
      cfg.orders[k] = tables[position][k];
    if (position < 4) begin
      count = '{8, 8, 2, 2, 2, 4};
      dose = '{1, 1, 8, 8, 8, 2};
      groups = 6;
      cfg.margin = 2;
    end else begin
      count = '{7, 7, 7, 8, 7, 0};
      dose = '{1, 1, 1, 8, 2, 0};
      groups = 5;
      cfg.margin = 0;
    end
    id = new_flash($sformatf("tick 2 edge at position %0d", position));
    flash = flashes[id];
    for (int w = 0; w < WORDS; w++)
      flash.dose[w] = '0;
    for (int g = 0; g < groups; g++)
      for (int b = 0; b < count[g]; b++)
        flash.dose[g / 2][4*(8*(g % 2) + b) +: 4] = 4'(dose[g]);
    return id;
  endfunction

  task automatic run_tick_edge();
    stb_config cfg;
    int id;
    note("groups that overload one tick of a candidate, at each table position");
    for (int position = 0; position < K; position++) begin
      quiet_handshake(4000);
      id = tick_edge_flash(position, cfg);
      cfg_now = cfg.copy();
      configure(cfg);
      plan(id);
      go_mode = GO_HOLD;
      drain(4000);
      note($sformatf("tick 2 edge at position %0d: picks %0d/%0d/%0d", position, flashes[id].rule_count[0],
                     flashes[id].rule_count[1], flashes[id].rule_count[2]));
    end
    cfg_now = new();
    configure(cfg_now);
  endtask

  // Flashes in which the first four groups leave one tick's headroom just short of a
  // count and then place plane 3 on that tick with no load, under the reset orders.
  // Tick 11: two counts of 8 on plane 2 at offset 8 take candidates 0 and 1 and leave
  // ticks 3 to 6 and 8 to 11 at -1, one plane 1 beam takes candidate 0, and a last
  // count of 8 on plane 2 would fit candidate 2 at offset 8 only with tick 11 at 0 or
  // more, so it falls back to candidate 3. Tick 13: counts of 2 and 6 on plane 1 leave
  // tick 13 at 0, a count of 8 takes candidate 0 at offset 8, and a single beam would
  // fit candidate 3 at offset 0 only with tick 13 at 1 or more, so it takes candidate 0.
  function automatic int short_tick_flash(int tick, output stb_config cfg);
    int id;
    stb_flash flash;
    int count [4];
    int dose [4];
    cfg = new();
    if (tick == 11) begin
      count = '{8, 8, 1, 8};
      dose = '{4, 4, 2, 4};
      cfg.margin = 0;
    end else begin
      count = '{2, 6, 8, 1};
      dose = '{2, 2, 2, 2};
      cfg.margin = 3;
    end
    id = new_flash($sformatf("tick %0d short of its count", tick));
    flash = flashes[id];
    for (int w = 0; w < WORDS; w++)
      flash.dose[w] = '0;
    for (int lane = 0; lane < LANES; lane++)
      for (int g = 0; g < 4; g++)
        for (int b = 0; b < count[g]; b++)
          flash.dose[g / 2][64*lane + 4*(8*(g % 2) + b) +: 4] = 4'(dose[g]);
    return id;
  endfunction

  task automatic run_short_tick();
    stb_config cfg;
    int id;
    note("headroom of ticks 11 and 13 short of a count after plane 3 placed there with no load");
    for (int i = 0; i < 2; i++) begin
      int tick;
      tick = (i == 0) ? 11 : 13;
      quiet_handshake(4000);
      id = short_tick_flash(tick, cfg);
      cfg_now = cfg.copy();
      configure(cfg);
      plan(id);
      go_mode = GO_HOLD;
      drain(4000);
      note($sformatf("tick %0d short: picks %0d/%0d/%0d", tick, flashes[id].rule_count[0],
                     flashes[id].rule_count[1], flashes[id].rule_count[2]));
    end
    check_result_registers(1);
  endtask

  // ------------------------------------------------------------------
  // Reset order around the clock-crossing FIFOs

  int cut_shift = 0;
  bit cut_measured = 0;

  // Hold one lane's tx_clk reset for 32.5 tx_clk periods from a given delay, so that
  // it starts at any phase against the lane clock and still spans 32 of its edges.
  // No earlier word of the lane may be sent once it ends.
  task automatic tx_reset_after(int lane, real delay);
    #(delay);
    lane_loses_current(lane);
    tx_rst_n[lane] = 0;
    #(32.5 * tx_period);
    tx_rst_n[lane] = 1;
    close_lane_flash(lane, "tx_clk reset");

    // Expect a flash whose first group is written from the third core_clk edge after
    // the release, once the core side's two-flop copy of the reset has cleared
    for (int i = lane_queue[lane].size() - 1; i >= 0; i--)
      if (flashes[lane_queue[lane][i]].start_cycle + 6 < core_cycle + 3)
        lane_queue[lane].delete(i);
    lane_sealed[lane] = 1;
    fresh_only[lane] = 1;
  endtask

  // Play one flash and stop it with a core reset once the given number of groups
  // is in the pattern FIFOs
  task automatic cut_flash(input int groups, output int id);
    id = flashes.size();
    plan(random_flash(0));
    while (core_order.size() == 0)
      @(posedge core_clk);
    go_mode = GO_ONCE;
    while (played.size() == 0)
      @(posedge core_clk);
    while (core_cycle < flashes[id].start_cycle + groups - cut_shift)
      @(posedge core_clk);
    pulse_core_reset();
  endtask

  // Clear every pointer, then leave a lane's write pointer at the given value with
  // the first group of a cut flash in its last entry, waiting for three more
  task automatic fill_pattern_tail(input int pointer, output int tail_id);
    int id;
    int sent;
    quiet_handshake(4000);
    pulse_all_resets(0);

    // Send a cut flash to move the write pointer
    cut_flash(pointer - 1, id);
    core_cycles(60);
    sent = flashes[id].received[0];
    for (int lane = 1; lane < LANES; lane++)
      if (flashes[id].received[lane] != sent)
        fail($sformatf("lane %0d: %0d groups of cut flash %0d sent, lane 0 sent %0d", lane, flashes[id].received[lane], id, sent));
    if (!cut_measured) begin
      cut_shift = sent - (pointer - 1 + cut_shift);
      cut_measured = 1;
      note($sformatf("a core reset asserted %0d cycles after the first read leaves %0d groups", sent - cut_shift, sent));
    end

    // Write the first group of one more flash
    cut_flash(pointer - sent, tail_id);
    core_cycles(40);
    if (flashes[tail_id].received[0] != 0)
      fail($sformatf("bench: %0d groups of flash %0d sent, the cut should leave fewer than four", flashes[tail_id].received[0], tail_id));
    note($sformatf("pattern FIFOs at pointer %0d, the first group of flash %0d in entry %0d", pointer, tail_id, (sent % 16)));
  endtask

  // Place each lane's tx_clk reset k core_clk cycles after the release of a
  // minimum-length core reset, lane L a further L/16 cycle later
  task automatic tx_reset_after_core(real k);
    int tail_id;
    fill_pattern_tail(31, tail_id);
    note($sformatf("core reset, then the tx_clk resets %0.2f cycles after its release", k));
    fork
      pulse_core_reset();
      begin
        @(posedge core_rst_n);
        for (int lane = 0; lane < LANES; lane++)
          fork
            automatic int reset_lane = lane;
            tx_reset_after(reset_lane, (k + real'(reset_lane) / 16.0) * core_period);
          join_none
        wait fork;
      end
    join
    plan(random_flash(0));
    go_mode = GO_ONCE;
    drain(2500);
  endtask

  // Place a minimum-length core reset k core_clk cycles after the release of each
  // lane's tx_clk reset, lane L's released a further L/4 cycle earlier
  task automatic core_reset_after_tx(int k);
    int tail_id;
    fill_pattern_tail(11, tail_id);
    note($sformatf("tx_clk resets, then the core reset %0d cycles after their release", k));
    @(negedge core_clk);
    fork
      begin
        repeat (48) @(negedge core_clk);
        hold_core_reset();
      end
      begin
        for (int lane = 0; lane < LANES; lane++)
          fork
            automatic int reset_lane = lane;
            tx_reset_after(reset_lane, (48.0 - 32.5 - real'(k) - real'(reset_lane) / 4.0) * core_period);
          join_none
        wait fork;
      end
    join
    plan(random_flash(k % 3));
    go_mode = GO_ONCE;
    drain(2500);
  endtask

  // Fill the four slots with flash_go off and leave the given number of transfers
  // of a fifth flash in the intake FIFO, where its first one waits for a free slot
  task automatic hold_intake(int waiting);
    go_mode = GO_OFF;
    stream_limit = transfers_taken + 4 * WORDS + waiting;
    for (int f = 0; f < 5; f++)
      plan(random_flash(f % 3));
    while (transfers_taken < stream_limit)
      @(posedge rast_clk);
    core_cycles(40);
  endtask

  task automatic hold_rast_reset();
    rast_rst_n = 0;
    rast_quiet_from = rast_edges + 4;
    rast_quiet_to = rast_edges + 8;
    #(8.5 * rast_period);
    rast_rst_n = 1;
  endtask

  // After both resets only slot 0 may be filling, with the transfers that waited in
  // the intake if the core kept their first one, and a whole flash must pass
  task automatic intake_after_resets();
    logic [31:0] slots;
    core_cycles(40);
    reg_read(ADDR_SLOTS, slots);
    if (slots > 32'h1)
      fail($sformatf("SLOTS reads %02h after the rast_clk and core resets, expected 00 or 01", slots));
    stream_limit = 32'h7FFFFFFF;
    plan(random_flash(0));
    go_mode = GO_ONCE;
    drain(2500);
  endtask

  task automatic rast_reset_after_core(int k);
    int waiting;
    waiting = 1 + (k + 8) % 4;
    hold_intake(waiting);
    note($sformatf("core reset with %0d transfers in the intake, then the rast_clk reset %0d cycles after its release", waiting, k));
    @(negedge core_clk);
    fork
      hold_core_reset();
      begin
        #((32.0 + real'(k)) * core_period);
        hold_rast_reset();
      end
    join
    intake_after_resets();
  endtask

  task automatic core_reset_after_rast(int k);
    int waiting;
    waiting = 1 + (k + 8) % 4;
    hold_intake(waiting);
    note($sformatf("rast_clk reset with %0d transfers in the intake, then the core reset %0d cycles after its release", waiting, k));
    @(negedge core_clk);
    fork
      hold_rast_reset();
      begin
        #((8.5 * rast_period / core_period + real'(k)) * core_period);
        hold_core_reset();
      end
    join
    intake_after_resets();
  endtask

  // Release the core and rasterizer resets at the same instant, with dose_valid held
  // at 1 from within the reset, and keep every transfer taken after the release
  task automatic release_together(real shift);
    go_mode = GO_OFF;
    quiet_handshake(4000);
    @(negedge core_clk);
    #(shift);
    note($sformatf("core and rast_clk resets released together, %0.2f ns after a core_clk fall", shift));
    core_rst_n = 0;
    rast_rst_n = 0;
    in_core_reset = 1;
    core_reset_edge = core_cycle;
    core_quiet_from = core_cycle + 6;
    core_quiet_to = core_cycle + 32;
    rast_quiet_from = rast_edges + 6;
    rast_quiet_to = rast_edges + int'(32.0 * core_period / rast_period);
    plan(random_flash(1));
    core_cycles(6);
    valid_across_reset = 1;
    #((32.0 - 6.0) * core_period);
    core_rst_n = 1;
    rast_rst_n = 1;
    core_release_cycle = core_cycle;
    core_reset_outcome();
    @(posedge rast_clk);
    valid_across_reset = 0;
    core_cycles(4);
    in_core_reset = 0;
    go_mode = GO_ONCE;
    drain(2500);
  endtask

  // Release each lane's tx_clk reset alone shortly before the first group of the next
  // flash is written, with the write pointer at 31, so that the pointer wraps to 0 just
  // as the read side leaves its reset. The first group is written at the third or
  // fourth core_clk edge after the release, so the flash must arrive whole.
  task automatic tx_reset_before_flash(real lead);
    int tail_id;
    fill_pattern_tail(31, tail_id);
    plan(random_flash(0));
    while (flash_rdy !== 1'b1)
      @(posedge core_clk);
    @(negedge core_clk);
    note($sformatf("tx_clk resets released %0.2f cycles before the first group of the next flash is written", lead));

    // Start reading in cycle c + 41, so the first group is written at edge c + 47
    go_at_cycle = core_cycle + 40;
    go_mode = GO_AT;
    fork
      begin
        for (int lane = 0; lane < LANES; lane++)
          fork
            automatic int reset_lane = lane;
            tx_reset_after(reset_lane, (46.5 - 32.5 - lead - real'(reset_lane) / 16.0) * core_period);
          join_none
        wait fork;
      end
    join
    go_mode = GO_OFF;
    drain(2500);
  endtask

  task automatic run_reset_order();
    note("tx_clk reset after a core reset, k = 0 to 4 in quarter cycles and 5 to 10, lanes 1/16 cycle apart");
    for (int step = 0; step <= 22; step++)
      tx_reset_after_core(step <= 16 ? real'(step) / 4.0 : real'(step - 12));
    note("core reset after the tx_clk resets, k = -3 to 10, lanes a quarter cycle apart");
    for (int k = -3; k <= 10; k++)
      core_reset_after_tx(k);
    note("rast_clk reset after a core reset, k = -4 to 8");
    for (int k = -4; k <= 8; k++)
      rast_reset_after_core(k);
    note("core reset after a rast_clk reset, k = -4 to 8");
    for (int k = -4; k <= 8; k++)
      core_reset_after_rast(k);
    note("core and rast_clk resets released together");
    for (int step = 0; step < 8; step++)
      release_together(real'(step) * rast_period / 8.0);
    note("tx_clk resets alone, released 2.25 to 3.75 cycles before the first group of a flash at write pointer 31");
    for (int step = 0; step < 4; step++)
      tx_reset_before_flash(2.25 + 0.5 * real'(step));
    check_result_registers(1);
  endtask

  // ------------------------------------------------------------------
  // Core reset against the next flash and the handshake

  bit first_watch = 0;
  bit first_taken [LANES] = '{default: 0};
  logic [127:0] first_after_reset [LANES];
  real core_edge_time = 0.0;

  // Keep the last core_clk edge
  always @(posedge core_clk)
    core_edge_time = $realtime;

  // Record each lane's first word
  for (genvar lane = 0; lane < LANES; lane++) begin : g_first_watch
    always @(posedge tx_clk[lane])
      if (first_watch && !first_taken[lane] && pat_valid[lane] === 1'b1 && pat_first[lane] === 1'b1) begin
        first_after_reset[lane] = pat_data[lane];
        first_taken[lane] = 1;
      end
  end

  // Place a moment in its core_clk cycle
  function automatic real cycle_position(real moment);
    real offset;
    offset = moment - core_edge_time;
    return offset - core_period * $floor(offset / core_period);
  endfunction

  // Draw a new rast_clk phase
  task automatic move_rast_phase();
    real target;
    target = real'($urandom_range(1590, 10)) / 1000.0 * rast_period / 1.6;
    rast_stretch = target - rast_phase;
    if (rast_stretch <= 0.0)
      rast_stretch += rast_period;
    rast_phase = target;
    while (rast_stretch > 0.0)
      @(posedge core_clk);
    note($sformatf("rast_clk moved to phase %0.3f ns", rast_phase));
  endtask

  // Stream flashes A, B and C at full rate with flash_go held at 1, and let core_rst_n
  // fall the lead before the rast_clk edge R1 that takes transfer 0 of B, one period
  // after the edge that takes transfer 127 of A. A is lost, and B must play whole before
  // C. The stream starts on the edge that puts R1 in the given fifth of a core_clk cycle.
  task automatic next_flash_point(int round, int index);
    real lead;
    real start;
    real fall_position;
    real edge_position;
    int slot;
    int first;
    int next;
    int cycles;
    bit replaced;
    lead = real'(25 + 60 * index) / 1000.0 * core_period;
    slot = (index + 2 * round) % 5;
    point_label = $sformatf("lead %0.3f ns phase %0d", lead, round);
    point_errors = 0;

    // Clear every domain
    pulse_all_resets(0);
    drop_partial_port_flash();
    stall_percent = 0;
    go_mode = GO_HOLD;
    core_cycles(8);

    // Pick the start edge, 130 periods before R1
    for (int tries = 0; tries < 10; tries++) begin
      @(posedge rast_clk);
      #(rast_period / 16.0);
      start = $realtime - rast_period / 16.0;
      if (int'($floor(cycle_position(start + 130.0 * rast_period) * 5.0 / core_period)) == slot)
        break;
    end
    first = flashes.size();
    next = first + 1;
    for (int f = 0; f < 3; f++)
      plan(random_flash(0));

    // Wait for transfer 127 of A
    cycles = 0;
    do begin
      @(posedge rast_clk);
      #(rast_period / 16.0);
      cycles++;
    end while (!(last_taken_flash == first && last_taken_word == WORDS - 1) && cycles < 2 * WORDS);
    if (cycles >= 2 * WORDS) begin
      fail($sformatf("bench: transfer 127 of flash %0d not taken in %0d rast_clk cycles", first, cycles));
      finish_run();
    end

    // Let core_rst_n fall the lead before R1
    #(rast_period - rast_period / 16.0 - lead);
    fall_position = cycle_position($realtime);
    first_taken = '{default: 0};
    first_watch = 1;
    fork
      hold_core_reset();
      begin
        @(posedge rast_clk);
        #(rast_period / 16.0);
        edge_position = cycle_position($realtime - rast_period / 16.0);
        if (!(last_taken_flash == next && last_taken_word == 0))
          fail($sformatf("bench: transfer 0 of flash %0d not taken at R1, last taken flash %0d transfer %0d",
                         next, last_taken_flash, last_taken_word));

        // Keep B out of the reset outcome, since its transfer 0 came after the fall
        if (core_order.size() > 0 && core_order[$] == next)
          void'(core_order.pop_back());
      end
    join
    core_order.push_front(next);
    note($sformatf("core_rst_n fell %0.3f ns before R1 and %0.3f ns after a core_clk edge, R1 %0.3f ns after one, flash %0d expected next",
                   lead, fall_position, edge_position, next));

    // Wait for B to play
    cycles = 0;
    while (!flashes[next].flash_last_seen && cycles < 1500) begin
      @(posedge core_clk);
      cycles++;
    end
    if (!flashes[next].flash_last_seen)
      fail($sformatf("flash %0d: no flash_last within %0d cycles of the core reset's release", next, cycles));
    core_cycles(LAST_WORD_TX_CYCLES + 8);
    first_watch = 0;

    // Check B against C
    flashes[next + 1].evaluate(cfg_now);
    replaced = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!first_taken[lane]) begin
        fail($sformatf("lane %0d flash %0d: no first word after the core reset", lane, next));
        continue;
      end
      if (first_after_reset[lane] === flashes[next + 1].pattern[lane][0])
        replaced = 1;
      if (first_after_reset[lane] !== flashes[next].pattern[lane][0])
        fail($sformatf("lane %0d flash %0d group 0: first word after the core reset expected %032h got %032h%s",
                       lane, next, flashes[next].pattern[lane][0], first_after_reset[lane],
                       (first_after_reset[lane] === flashes[next + 1].pattern[lane][0]) ?
                         $sformatf(", group 0 of flash %0d", next + 1) : ""));
      if (flashes[next].received[lane] != GROUPS)
        fail($sformatf("lane %0d flash %0d: %0d of %0d groups sent", lane, next, flashes[next].received[lane], GROUPS));
    end
    if (point_errors == 0)
      note($sformatf("lead %0.3f ns: flash %0d played whole after the core reset", lead, next));
    else if (replaced)
      note($sformatf("lead %0.3f ns: flash %0d lost, flash %0d sent in its place, %0d errors", lead, next, next + 1, point_errors));
    else
      note($sformatf("lead %0.3f ns: flash %0d not played whole, %0d errors", lead, next, point_errors));
    point_label = "";
  endtask

  // Let core_rst_n fall the lead before core_clk edge 4 of the reset, with one flash
  // ready and nothing playing, and raise flash_go for that edge alone. The sequencer's
  // registers take their reset at edge 4, so flash_rdy must already be 0 there.
  task automatic ready_reset_point(int index);
    real lead;
    longint base;
    int id;
    int cycles;
    int lasts;
    int words [LANES];
    lead = (3.0 + real'(2 * index + 1) / 24.0) * core_period;
    point_label = $sformatf("lead %0.3f ns before edge 4", lead);
    point_errors = 0;

    // Clear every domain and fill one slot
    pulse_all_resets(0);
    drop_partial_port_flash();
    go_mode = GO_OFF;
    id = flashes.size();
    plan(random_flash(0));
    cycles = 0;
    while (!(flash_rdy === 1'b1 && played.size() == 0 && core_order.size() == 1) && cycles < 1000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles >= 1000) begin
      fail($sformatf("flash %0d: flash_rdy not 1 within %0d cycles", id, cycles));
      finish_run();
    end

    // Raise flash_go for edge 4
    @(negedge core_clk);
    base = core_cycle;
    go_at_cycle = base + 5;
    go_mode = GO_TRY;
    for (int lane = 0; lane < LANES; lane++)
      words[lane] = words_seen[lane];
    lasts = 0;
    fork
      begin
        #(4.5 * core_period - lead);
        hold_core_reset();
      end
      begin
        while (core_cycle < base + 4)
          @(negedge core_clk);
        if (flash_go_pin !== 1'b1)
          fail("bench: flash_go is not 1 in the cycle before edge 4");
        if (flash_rdy !== 1'b0)
          fail($sformatf("flash %0d: flash_rdy at edge 4 of the core reset expected 0 got %b, with flash_go at 1", id, flash_rdy));

        // Watch for a flash started at edge 4
        repeat (LAST_SAMPLE_AFTER_START + 17) begin
          @(negedge core_clk);
          if (flash_last === 1'b1)
            lasts++;
        end
      end
    join
    go_mode = GO_OFF;

    // Check that nothing played
    if (lasts > 0)
      fail($sformatf("flash %0d: flash_last expected 0 after the core reset, high in %0d cycles", id, lasts));
    for (int lane = 0; lane < LANES; lane++)
      if (words_seen[lane] != words[lane])
        fail($sformatf("lane %0d flash %0d: expected no pattern word after the core reset, got %0d", lane, id, words_seen[lane] - words[lane]));
    if (point_errors == 0)
      note($sformatf("lead %0.3f ns: flash_rdy 0 at edge 4, flash %0d refused and lost", lead, id));
    else
      note($sformatf("lead %0.3f ns: %0d errors", lead, point_errors));
    point_label = "";
  endtask

  task automatic run_next_flash();
    note("core_rst_n falling 25 to 985 ps before transfer 0 of the flash after a complete one, at three rast_clk phases");
    for (int round = 0; round < 3; round++) begin
      if (round > 0)
        move_rast_phase();
      for (int index = 0; index <= 16; index++)
        next_flash_point(round, index);
    end
    pulse_all_resets(0);
    drop_partial_port_flash();
    check_result_registers(1);
  endtask

  task automatic run_ready_in_reset();
    note("core_rst_n falling 3.04 to 3.96 core_clk cycles before edge 4 of its reset, one flash ready, flash_go at 1 for edge 4");
    for (int index = 0; index < 12; index++)
      ready_reset_point(index);
    check_result_registers(1);
  endtask

  // ------------------------------------------------------------------
  // Core reset against a register write

  localparam logic [31:0] MARGIN_WRITTEN = 32'h5A5;
  localparam int REGISTER_POINTS = 16;
  localparam int REGISTER_EDGES = 8;

  // Place the falls before A1 in core_clk cycles, negative leads after it. The leads
  // 0.975 and 1.025 sit either side of the core_clk edge before A1.
  real register_leads [REGISTER_POINTS] = '{2.875, 1.875, 1.025, 0.975, 0.875, 0.625, 0.375, 0.125,
                                            0.025, -0.025, -0.125, -0.375, -0.625, -0.875, -1.875, -2.875};

  // Take the port and find C, the ctl_clk edge that first samples reg_req when it rises
  // now, and A1, the first core_clk edge after C. C is at least the third ctl_clk edge
  // after the release of a reset of all domains or after the edge at which reg_ack fell,
  // the first at which the port takes a request. Returns a quarter period after the edge
  // before C.
  task automatic find_register_edges(output real edge_c, output real edge_a1);
    real position;
    @(posedge ctl_clk);
    while (reg_lock)
      @(posedge ctl_clk);
    reg_lock = 1;
    @(posedge ctl_clk);
    edge_c = $realtime + ctl_period;
    #(ctl_period / 4.0);
    position = cycle_position(edge_c);
    if (position > core_period - 0.001)
      position = 0.0;
    edge_a1 = edge_c + core_period - position;
  endtask

  // Raise a write on the port that the caller holds
  function automatic void raise_register_write(input logic [7:0] address, input logic [31:0] data);
    reg_req = 1;
    reg_we = 1;
    reg_addr = address;
    reg_wdata = data;
    reg_active = 1;
    reg_active_write = 1;
  endfunction

  // Confirm that A1 is a rising core_clk edge
  task automatic confirm_edge_a1(real edge_a1);
    #(edge_a1 - core_period / 4.0 - $realtime);
    if (core_clk !== 1'b0)
      fail($sformatf("bench: core_clk is not 0 a quarter cycle before A1 at %0.3f ns", edge_a1));
    #(core_period / 2.0);
    if (core_clk !== 1'b1)
      fail($sformatf("bench: core_clk is not 1 a quarter cycle after A1 at %0.3f ns", edge_a1));
  endtask

  // Write MARGIN so that ctl_clk edge C first samples reg_req at 1, and let core_rst_n
  // fall the lead before A1, the first core_clk edge after C. After a fall before A1 the
  // write waits for the end of the core reset and the value stays. reg_ack follows an
  // access by three ctl_clk edges, so it rises at the third or fourth edge after the core
  // has left its reset. After a fall after A1 the write goes through first, reg_ack rises
  // 4 ctl_clk cycles after reg_req as without a reset, and the reset then clears MARGIN.
  task automatic register_reset_point(real lead);
    real edge_c;
    real edge_a1;
    real ack_time;
    real core_left;
    int edges;
    int rises;
    int ack_edge;
    int after_left;
    int ack_after_left;
    bit level;
    bit kept;
    logic [31:0] expected;
    logic [31:0] data;
    kept = lead > 0.0;
    expected = kept ? MARGIN_WRITTEN : 32'h0;
    point_label = kept ? $sformatf("core_rst_n %0.3f ns before A1", lead) : $sformatf("core_rst_n %0.3f ns after A1", -lead);
    point_errors = 0;

    // Clear every domain
    pulse_all_resets(0);
    go_mode = GO_OFF;

    // Find C and A1, and raise the write
    find_register_edges(edge_c, edge_a1);
    raise_register_write(ADDR_MARGIN, MARGIN_WRITTEN);
    core_left = -1.0;
    rises = 0;
    ack_edge = 0;
    ack_after_left = 0;
    ack_time = 0.0;
    fork
      begin
        // Drop core_rst_n the lead before A1
        #(edge_a1 - lead - $realtime);
        hold_core_reset();
      end
      begin
        // Mark the end of the core reset, the third core_clk edge after the release
        @(posedge core_rst_n);
        repeat (3) @(posedge core_clk);
        core_left = $realtime;
      end
      confirm_edge_a1(edge_a1);
      begin
        // Take reg_ack a quarter period after each ctl_clk edge, edge 1 being C, and
        // count the edges after the core left its reset
        level = 0;
        after_left = 0;
        for (edges = 1; edges <= REGISTER_EDGES; edges++) begin
          @(posedge ctl_clk);
          if (core_left >= 0.0 && $realtime > core_left)
            after_left++;
          #(ctl_period / 4.0);
          if (reg_ack === 1'b1 && !level) begin
            rises++;
            if (ack_edge == 0) begin
              ack_edge = edges;
              ack_after_left = after_left;
              ack_time = $realtime - ctl_period / 4.0;
              reg_req = 0;
              reg_we = 1'($urandom_range(1));
              reg_addr = 8'($urandom);
              reg_wdata = $urandom;
            end
          end
          level = reg_ack === 1'b1;
        end
      end
    join
    reg_req = 0;
    reg_active = 0;
    reg_active_write = 0;
    reg_lock = 0;

    // Check reg_ack
    if (reg_ack !== 1'b0)
      fail($sformatf("MARGIN write: reg_ack still 1 at ctl_clk edge %0d after reg_req rose", REGISTER_EDGES));
    if (rises != 1)
      fail($sformatf("MARGIN write: reg_ack rose %0d times by ctl_clk edge %0d, expected once", rises, REGISTER_EDGES));
    if (ack_edge > 0 && !kept && ack_edge != 4)
      fail($sformatf("MARGIN write: reg_ack at ctl_clk edge %0d after reg_req rose, expected edge 4", ack_edge));
    if (ack_edge > 0 && kept && ack_time <= core_left)
      fail($sformatf("MARGIN write: reg_ack at ctl_clk edge %0d, %0.3f ns before the core left its reset",
                     ack_edge, core_left - ack_time));
    else if (ack_edge > 0 && kept && (ack_after_left < 3 || ack_after_left > 4))
      fail($sformatf("MARGIN write: reg_ack at ctl_clk edge %0d after reg_req rose, edge %0d after the core left its reset, expected edge 3 or 4 after it",
                     ack_edge, ack_after_left));

    // Read MARGIN back
    reg_read(ADDR_MARGIN, data);
    if (data !== expected)
      fail($sformatf("MARGIN (01) after the core reset expected %08h got %08h", expected, data));
    cfg_now.margin = int'(data[11:0]);
    if (point_errors == 0 && kept)
      note($sformatf("%s: reg_ack at ctl_clk edge %0d, MARGIN %08h written after the reset", point_label, ack_edge, data));
    else if (point_errors == 0)
      note($sformatf("%s: reg_ack at ctl_clk edge %0d, MARGIN %08h written, then cleared by the reset", point_label, ack_edge, data));
    else
      note($sformatf("%s: reg_ack at ctl_clk edge %0d, MARGIN %08h, %0d errors", point_label, ack_edge, data, point_errors));
    point_label = "";
  endtask

  task automatic run_register_in_reset();
    note("core_rst_n falling 2.875 core_clk cycles before to 2.875 after A1, the first core_clk edge after the ctl_clk edge that takes a MARGIN write");
    for (int index = 0; index < REGISTER_POINTS; index++)
      register_reset_point(register_leads[index] * core_period);
    pulse_all_resets(0);
    check_result_registers(1);
  endtask

  // ------------------------------------------------------------------
  // Core reset and ctl_clk reset together against a register write

  localparam logic [31:0] MARGIN_BEFORE = 32'h123;
  localparam int OVERLAP_POINTS = 29;
  localparam int OVERLAP_FIRST_RISE = 35;
  localparam int OVERLAP_CTL_CYCLES = 10;

  // Falls of core_rst_n after A1 and of ctl_rst_n after C, in ns at period_ns 1,
  // taken in turn by the sweep points
  real overlap_core_falls [3] = '{0.2, 0.5, 0.8};
  real overlap_ctl_falls [4] = '{18.0, 18.5, 19.0, 19.5};
  int overlap_misses = 0;

  // With MARGIN at 0x123, write MARGIN so that ctl_clk edge C first samples reg_req at
  // 1. core_rst_n falls 0.2 to 0.8 ns after A1 and rises at the core_clk negative edge
  // nearest to the point's time after C, 35 to 63 ns. ctl_rst_n falls 18 to 19.5 ns
  // after C, in the ctl_clk cycle after C, and is held low for 10 ctl_clk cycles. The
  // write is performed once, before the core reset acts, and the core reset then
  // clears MARGIN. The ctl_clk reset abandons the access, so reg_ack stays 0, and a
  // read in the first ctl_clk cycle after the reset gives 0.
  task automatic overlap_reset_point(int index);
    real edge_c;
    real edge_a1;
    real core_fall;
    real ctl_fall;
    real target;
    real core_rise;
    int cycles;
    int edges;
    int rises;
    int first_rise;
    bit level;
    logic [31:0] data;
    core_fall = overlap_core_falls[index % 3] * core_period;
    ctl_fall = overlap_ctl_falls[index % 4] * core_period;
    target = real'(OVERLAP_FIRST_RISE + index) * core_period;
    point_label = $sformatf("core_rst_n up about %0.0f ns after C", target);
    point_errors = 0;

    // Clear every domain and give MARGIN a value that the core reset must clear
    pulse_all_resets(0);
    go_mode = GO_OFF;
    reg_write(ADDR_MARGIN, MARGIN_BEFORE);

    // Find C and A1, place the release of core_rst_n and raise the write
    find_register_edges(edge_c, edge_a1);
    cycles = int'($floor((edge_c + target - edge_a1) / core_period));
    core_rise = edge_a1 + (real'(cycles) + 0.5) * core_period;
    point_label = $sformatf("core_rst_n %0.3f ns after A1 to %0.3f ns after C, ctl_rst_n %0.3f ns after C",
                            core_fall, core_rise - edge_c, ctl_fall);
    if (cycles < 32)
      fail($sformatf("bench: core_rst_n low for %0d core_clk edges, shorter than its minimum of 32", cycles));
    raise_register_write(ADDR_MARGIN, MARGIN_WRITTEN);
    rises = 0;
    first_rise = 0;
    fork
      begin
        // Hold core_rst_n low from the fall after A1
        #(edge_a1 + core_fall - $realtime);
        hold_core_reset(cycles);
      end
      begin
        // Confirm the release where it was placed
        @(posedge core_rst_n);
        if ($realtime < core_rise - 0.001 || $realtime > core_rise + 0.001)
          fail($sformatf("bench: core_rst_n rose %0.3f ns after C, planned %0.3f ns", $realtime - edge_c, core_rise - edge_c));
      end
      begin
        // Hold ctl_rst_n low, with reg_req lowered, from the fall in the cycle after C
        #(edge_c + ctl_fall - $realtime);
        ctl_rst_n = 0;
        in_ctl_reset = 1;
        reg_req = 0;
        ctl_quiet_from = ctl_edges + 4;
        ctl_quiet_to = ctl_edges + OVERLAP_CTL_CYCLES;
        #(real'(OVERLAP_CTL_CYCLES) * ctl_period);
        ctl_rst_n = 1;
        reg_active = 0;
        reg_active_write = 0;
        in_ctl_reset = 0;
      end
      confirm_edge_a1(edge_a1);
      begin
        // Take reg_ack a quarter period after each ctl_clk edge in the reset, edge 1
        // being C
        level = 0;
        for (edges = 1; edges <= OVERLAP_CTL_CYCLES + 1; edges++) begin
          @(posedge ctl_clk);
          #(ctl_period / 4.0);
          if (reg_ack === 1'b1 && !level) begin
            rises++;
            if (first_rise == 0)
              first_rise = edges;
          end
          level = reg_ack === 1'b1;
        end
      end
    join
    reg_lock = 0;

    // Check reg_ack, then read MARGIN in the first ctl_clk cycle after the reset
    if (rises > 0)
      fail($sformatf("MARGIN write: reg_ack rose at ctl_clk edge %0d after reg_req rose (%0d rises), expected 0 through the ctl_clk reset",
                     first_rise, rises));
    reg_read(ADDR_MARGIN, data);
    if (data !== 32'h0)
      fail($sformatf("MARGIN (01) after both resets expected 00000000 got %08h", data));
    cfg_now.margin = int'(data[11:0]);
    if (point_errors == 0) begin
      note($sformatf("%s: MARGIN %08h, written once, then cleared by the core reset", point_label, data));
    end else begin
      overlap_misses++;
      note($sformatf("%s: MARGIN %08h, %0d errors", point_label, data, point_errors));
    end
    point_label = "";
  endtask

  task automatic run_register_in_overlap();
    note("MARGIN write with core_rst_n low from 0.2 to 0.8 ns after A1 until 35 to 63 ns after C, ctl_rst_n low from 18 to 19.5 ns after C for 10 cycles");
    overlap_misses = 0;
    for (int index = 0; index < OVERLAP_POINTS; index++)
      overlap_reset_point(index);
    note($sformatf("%0d of %0d points failed", overlap_misses, OVERLAP_POINTS));
    pulse_all_resets(0);
    check_result_registers(1);
  endtask

  // ------------------------------------------------------------------
  // Check the end of the run

  task automatic final_checks();
    int worst;
    int checked;
    worst = -1000;
    checked = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      close_lane_flash(lane, "run ended");
      for (int i = 0; i < lane_queue[lane].size(); i++)
        if (!flashes[lane_queue[lane][i]].cut_allowed[lane])
          fail($sformatf("lane %0d: flash %0d never arrived", lane, lane_queue[lane][i]));
    end

    // Check the last word within 12 tx_clk cycles of flash_last
    foreach (flashes[i]) begin
      stb_flash flash;
      flash = flashes[i];
      for (int lane = 0; lane < LANES; lane++)
        if (flash.group_floor > 0 && !flash.tx_lost[lane] && flash.received[lane] < flash.group_floor)
          fail($sformatf("lane %0d flash %0d: %0d groups sent, but %0d were in the pattern FIFO before the core reset",
                         lane, flash.id, flash.received[lane], flash.group_floor));
      if (!flash.flash_last_seen)
        continue;
      for (int lane = 0; lane < LANES; lane++) begin
        int delay;
        if (flash.cut_allowed[lane])
          continue;
        if (!flash.last_word_seen[lane]) begin
          fail($sformatf("lane %0d flash %0d: last word never sent", lane, flash.id));
          continue;
        end
        if (flash.late_allowed[lane])
          continue;
        delay = flash.last_tx_edge[lane] - flash.flash_last_tx_edge[lane];
        checked++;
        if (delay > worst)
          worst = delay;
        if (delay > LAST_WORD_TX_CYCLES)
          fail($sformatf("lane %0d flash %0d: last word %0d tx_clk cycles after flash_last", lane, flash.id, delay));
      end
    end
    note($sformatf("last word after flash_last: at most %0d tx_clk cycles over %0d flash lanes", worst, checked));
    note($sformatf("register access: at most %0d ctl_clk cycles to reg_ack", reg_access_cycles_max));
    note($sformatf("register access: %0d held to the edge of reg_ack, %0d of them held back", reg_latency_checked, reg_latency_held));
    note($sformatf("%0d transfers taken, words sent %0d %0d %0d %0d", transfers_taken, words_seen[0], words_seen[1], words_seen[2], words_seen[3]));
  endtask

  // ------------------------------------------------------------------
  // Run the selected test

  initial begin
    real period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    core_period = 1.0;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    rast_period = 1.6 * core_period;
    tx_period = core_period;
    ctl_period = 20.0 * core_period;
    void'($urandom(seed + test_name.len() * 7919 + test_name.getc(0) * 104729));
    cfg_now = new();
    note($sformatf("seed %0d, core_clk %0.3f ns, rast_clk %0.3f ns, tx_clk %0.3f ns, ctl_clk %0.3f ns",
                   seed, core_period, rast_period, tx_period, ctl_period));
    pick_phases();
    power_up(test_name == "resets_all");
    check_reset_registers(1);

    // Give each part of a test a statement of its own. The simulator inlines every task
    // and compiles each top-level statement of this block as one C++ coroutine, and a
    // single case statement over all tests took the C++ compiler more than an hour.
    if (!(test_name inside {"workload", "random", "resets", "resets_all", "review", "cases", "txstop",
                            "flashlast", "headroom", "reset_order", "reset_next"}))
      fail($sformatf("unknown test %s", test_name));
    if (test_name == "workload")
      run_workload();
    if (test_name == "random")
      run_random();
    if (test_name == "resets")
      run_reset_core();
    if (test_name == "resets")
      run_reset_rast_ctl();
    if (test_name == "resets")
      run_reset_tx();
    if (test_name == "resets")
      run_reset_staggered();
    if (test_name == "resets_all")
      run_reset_all();
    if (test_name == "review")
      run_review();
    if (test_name == "review")
      run_start_meets_write();
    if (test_name == "cases")
      run_cases();
    if (test_name == "cases")
      run_tick_edge();
    if (test_name == "cases")
      run_result_meets_access();
    if (test_name == "cases")
      run_short_tick();
    if (test_name == "txstop")
      run_reset_tx_early();
    if (test_name == "txstop")
      run_tx_pause();
    if (test_name == "txstop")
      run_tx_stop();
    if (test_name == "flashlast")
      run_single();
    if (test_name == "headroom")
      run_headroom();
    if (test_name == "resets" || test_name == "reset_order")
      run_reset_order();
    if (test_name == "reset_next" || test_name == "resets_all")
      run_next_flash();
    if (test_name == "reset_next" || test_name == "resets_all")
      run_ready_in_reset();
    if (test_name == "reset_next" || test_name == "resets_all")
      run_register_in_reset();
    if (test_name == "reset_next" || test_name == "resets_all")
      run_register_in_overlap();

    final_checks();
    finish_run();
  end

  // Stop a run that hangs
  initial begin
    #(200000.0 * core_period);
    fail("watchdog: the run did not end in 200 us");
    finish_run();
  end

endmodule
