// Reset sweeps across the clock crossings

`timescale 1ns/1ps

module stb_resets_tb;

  import stb_pkg::*;
  import stb_tb_pkg::*;

  localparam logic [7:0] ADDR_MARGIN = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h03;

  logic core_clk = 0;
  logic rast_clk = 0;
  logic ctl_clk = 0;
  logic [3:0] tx_clk = '0;
  logic core_rst_n = 0;
  logic rast_rst_n = 0;
  logic ctl_rst_n = 0;
  logic [3:0] tx_rst_n = '0;
  logic [255:0] dose_data = '0;
  logic dose_valid = 0;
  logic dose_ready;
  logic flash_go = 0;
  logic flash_rdy;
  logic flash_last;
  logic flash_alarm;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [127:0] pat_data [4];
  logic pat_valid [4];
  logic pat_first [4];
  logic [15:0] scan_out;

  stb_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rast_clk(rast_clk),
    .rast_rst_n(rast_rst_n),
    .ctl_clk(ctl_clk),
    .ctl_rst_n(ctl_rst_n),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n),
    .dose_data(dose_data),
    .dose_valid(dose_valid),
    .dose_ready(dose_ready),
    .flash_go(flash_go),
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
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  // Run the clocks at the periods of the specification
  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #0.8 rast_clk = ~rast_clk;
  end

  initial begin
    #3.3;
    forever #10.0 ctl_clk = ~ctl_clk;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_tx
    initial begin
      #(0.11 + 0.23 * lane);
      forever #0.5 tx_clk[lane] = ~tx_clk[lane];
    end
  end

  // Report progress and errors
  int errors = 0;
  bit wrong = 0;

  function automatic void note(string text);
    $display("resets: %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("resets: %0.3f ns: ERROR %s", $realtime, text);
  endfunction

  // Count core cycles as the testbench does
  longint core_cycle = 0;
  longint accept_cycle = -1;
  int flash_lasts = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (flash_go && flash_rdy === 1'b1)
      accept_cycle = core_cycle;
    if (flash_last === 1'b1)
      flash_lasts++;
  end

  // Collect every pattern word of every lane
  logic [128:0] received [4][$];

  for (genvar lane = 0; lane < 4; lane++) begin : g_monitor
    always @(posedge tx_clk[lane])
      if (pat_valid[lane] === 1'b1)
        received[lane].push_back({pat_first[lane], pat_data[lane]});
  end

  // Flashes with the reset configuration
  stb_config config_reset;
  int flash_total = 0;

  function automatic stb_flash make_flash();
    stb_flash flash;
    flash = new(flash_total++);
    for (int w = 0; w < WORDS; w++)
      for (int i = 0; i < 8; i++)
        flash.dose[w][32*i +: 32] = $urandom;
    flash.evaluate(config_reset);
    return flash;
  endfunction

  // Check the words of one flash on one lane: a whole flash, or a cut one whose
  // count lies between the bounds, then drop them from the queue
  task automatic expect_words(int lane, stb_flash flash, int least, int most, string what);
    int count;
    count = 0;
    if (received[lane].size() > 0 && received[lane][0] !== {1'b1, flash.pattern[lane][0]}) begin
      if (least > 0)
        fail($sformatf("%s: lane %0d does not start flash %0d: %0d words waiting, the first %033h, expected %033h",
                       what, lane, flash.id, received[lane].size(), received[lane][0], {1'b1, flash.pattern[lane][0]}));
      return;
    end
    while (received[lane].size() > 0 && count < GROUPS) begin
      if (count > 0 && received[lane][0][128])
        break;
      if (received[lane][0] !== {count == 0, flash.pattern[lane][count]})
        fail($sformatf("%s: lane %0d flash %0d group %0d differs", what, lane, flash.id, count));
      void'(received[lane].pop_front());
      count++;
    end
    if (count < least || count > most)
      fail($sformatf("%s: lane %0d sent %0d groups of flash %0d, expected %0d to %0d", what, lane, count, flash.id, least, most));
  endtask

  task automatic expect_whole(stb_flash flash, string what);
    for (int lane = 0; lane < 4; lane++)
      expect_words(lane, flash, GROUPS, GROUPS, what);
  endtask

  // Stream a flash, stopping after a given number of transfers or at a rast reset
  int accepted = 0;

  task automatic stream(stb_flash flash, int from, int count);
    accepted = from;
    while (accepted < from + count) begin
      @(posedge rast_clk);
      if (dose_valid && dose_ready === 1'b1)
        accepted++;
      #0.2;
      if (!rast_rst_n)
        break;
      dose_valid = accepted < from + count;
      dose_data = flash.dose[accepted % WORDS];
    end
    dose_valid = 0;
  endtask

  // Play one ready flash and wait for its flash_last
  task automatic play();
    int lasts_before;
    int cycles;
    lasts_before = flash_lasts;
    cycles = 0;
    while (flash_rdy !== 1'b1 && cycles < 2000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (flash_rdy !== 1'b1) begin
      fail("no flash became ready");
      return;
    end
    @(negedge core_clk);
    flash_go = 1;
    @(negedge core_clk);
    flash_go = 0;
    while (flash_lasts == lasts_before && cycles < 4000) begin
      @(posedge core_clk);
      cycles++;
    end
    repeat (40) @(posedge core_clk);
  endtask

  // Check that no flash becomes ready
  task automatic expect_no_flash(string what);
    repeat (400) begin
      @(posedge core_clk);
      if (flash_rdy === 1'b1) begin
        fail($sformatf("%s: a flash is ready", what));
        break;
      end
    end
  endtask

  // Make a register access, driven a quarter period after the ctl_clk edge
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int cycles;
    @(posedge ctl_clk);
    #5.0;
    reg_req = 1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    cycles = 0;
    do begin
      @(posedge ctl_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 400);
    if (cycles >= 400)
      fail($sformatf("no reg_ack for the access to %02h", address));
    read_data = reg_rdata;
    #5.0;
    reg_req = 0;
    do
      @(posedge ctl_clk);
    while (reg_ack !== 1'b0);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_access(0, address, 32'h0, data);
    if (data !== expected)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, expected));
  endtask

  // Hold a reset for its minimum length, from a falling edge of its clock
  task automatic pulse_core(int cycles);
    @(negedge core_clk);
    core_rst_n = 0;
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
  endtask

  task automatic pulse_rast(int cycles);
    @(negedge rast_clk);
    rast_rst_n = 0;
    repeat (cycles) @(posedge rast_clk);
    @(negedge rast_clk);
    rast_rst_n = 1;
  endtask

  task automatic pulse_tx(int lane, int cycles);
    @(negedge tx_clk[lane]);
    tx_rst_n[lane] = 0;
    repeat (cycles) @(posedge tx_clk[lane]);
    @(negedge tx_clk[lane]);
    tx_rst_n[lane] = 1;
  endtask

  int core_min = 32;
  int rast_min = 8;
  int ctl_min = 8;
  int tx_min = 32;

  // ------------------------------------------------------------------
  // Register port: ctl_clk reset in each ctl_clk cycle of a write, which the core
  // side finishes, and core_clk reset in each core_clk cycle of a write, which is
  // done after the reset or done lasts_before it and then cleared

  task automatic sweep_register_port();
    logic [31:0] data;
    bit cleared_seen;
    bit kept_seen;
    note("register port: ctl_clk reset in each ctl_clk cycle of a MARGIN write");
    for (int offset = 0; offset <= 4; offset++) begin
      fork
        begin
          @(posedge ctl_clk);
          #5.0;
          reg_req = 1;
          reg_we = 1;
          reg_addr = ADDR_MARGIN;
          reg_wdata = 32'(100 + offset);
          @(posedge ctl_clk);
          while (reg_req && reg_ack !== 1'b1)
            @(posedge ctl_clk);
          #5.0;
          reg_req = 0;
        end
        begin
          // Count from the first edge that sees the request
          repeat (offset + 2) @(posedge ctl_clk);
          @(negedge ctl_clk);
          ctl_rst_n = 0;
          reg_req = 0;
          repeat (4) @(posedge ctl_clk);
          repeat (ctl_min - 4) begin
            @(posedge ctl_clk);
            if (reg_ack !== 1'b0)
              fail($sformatf("reg_ack is %b during the ctl_clk reset", reg_ack));
          end
          @(negedge ctl_clk);
          ctl_rst_n = 1;
        end
      join
      reg_expect(ADDR_MARGIN, 32'(100 + offset), $sformatf("ctl_clk reset %0d cycles into the write", offset));
    end

    note("register port: core_clk reset in each core_clk cycle of a MARGIN write");
    cleared_seen = 0;
    kept_seen = 0;
    for (int offset = 0; offset < 100; offset++) begin
      fork
        reg_access(1, ADDR_MARGIN, 32'(1000 + offset), data);
        begin
          @(posedge reg_req);
          repeat (offset) @(posedge core_clk);
          pulse_core(core_min);
        end
      join
      reg_access(0, ADDR_MARGIN, 32'h0, data);
      if (data === 32'(1000 + offset)) begin
        kept_seen = 1;
        if (cleared_seen)
          fail($sformatf("core reset %0d cycles into the write: the write is kept after a later reset cleared it", offset));
      end else if (data === 32'h0) begin
        cleared_seen = 1;
      end else begin
        fail($sformatf("core reset %0d cycles into the write: MARGIN reads %08h", offset, data));
      end
    end
    if (!cleared_seen || !kept_seen)
      fail("the core reset sweep did not span the write");
  endtask

  // ------------------------------------------------------------------
  // Intake FIFO: rast_clk reset in each rast_clk cycle around transfer 127 of a
  // flash, which keeps the flash when transfer 127 was taken, and core_clk reset
  // in each core_clk cycle around it, which loses the flash

  task automatic sweep_intake();
    stb_flash flash;
    stb_flash next;
    bit whole;
    note("intake FIFO: rast_clk reset in each cycle around the last transfer");
    for (int offset = 0; offset < 10; offset++) begin
      flash = make_flash();
      fork
        stream(flash, 0, WORDS);
        begin
          wait (accepted == WORDS - 3);
          repeat (offset) @(posedge rast_clk);
          pulse_rast(rast_min);
        end
      join
      whole = accepted == WORDS;
      note($sformatf("rast_clk reset %0d cycles after transfer 124, %0d transfers taken", offset, accepted));
      if (wrong)
        whole = !whole;
      repeat (60) @(posedge core_clk);
      if (whole) begin
        play();
        expect_whole(flash, "flash kept by the rast_clk reset");
      end else begin
        expect_no_flash("flash cut by the rast_clk reset");
      end
      next = make_flash();
      stream(next, 0, WORDS);
      play();
      expect_whole(next, "first flash after the rast_clk reset");
    end

    note("intake FIFO: core_clk reset in each cycle around the last transfer");
    for (int offset = 0; offset < 10; offset++) begin
      flash = make_flash();
      fork
        stream(flash, 0, WORDS);
        begin
          wait (accepted == WORDS - 3);
          repeat (offset) @(posedge core_clk);
          pulse_core(core_min);
        end
      join
      expect_no_flash("flash under the core_clk reset");
      next = make_flash();
      stream(next, 0, WORDS);
      play();
      expect_whole(next, "first flash after the core_clk reset");
    end
  endtask

  // ------------------------------------------------------------------
  // Pattern FIFO: core_clk reset in each core_clk cycle of a word's crossing, which
  // keeps the words written lasts_before it, and a tx_clk reset of lane 1 in each tx_clk
  // cycle around the crossing of the first word, which may lose that flash on lane 1

  task automatic sweep_pattern();
    stb_flash flash;
    stb_flash next;
    logic [31:0] data;
    note("pattern FIFO: core_clk reset in each cycle of a word's crossing");
    for (int offset = 0; offset < 8; offset++) begin
      longint reset_cycle;
      longint start;
      flash = make_flash();
      stream(flash, 0, WORDS);
      accept_cycle = -1;
      fork
        play();
        begin
          wait (accept_cycle > 0 && core_cycle >= accept_cycle + 100 + offset);
          @(negedge core_clk);
          reset_cycle = core_cycle;
          core_rst_n = 0;
          repeat (core_min) @(posedge core_clk);
          @(negedge core_clk);
          core_rst_n = 1;
        end
      join_any
      disable fork;
      repeat (60) @(posedge core_clk);
      start = accept_cycle + 1;
      for (int lane = 0; lane < 4; lane++)
        expect_words(lane, flash, int'(reset_cycle - start - 5), int'(reset_cycle - start),
                     $sformatf("core_clk reset %0d cycles into the flash", 100 + offset));
      accept_cycle = -1;
      next = make_flash();
      stream(next, 0, WORDS);
      play();
      expect_whole(next, "first flash after the core_clk reset");
    end

    note("pattern FIFO: tx_clk reset of lane 1 in each cycle around the first word's crossing");
    for (int offset = 0; offset < 13; offset++) begin
      flash = make_flash();
      next = make_flash();
      stream(flash, 0, WORDS);
      stream(next, 0, WORDS);
      accept_cycle = -1;
      fork
        play();
        begin
          wait (accept_cycle > 0);
          repeat (offset) @(posedge tx_clk[1]);
          pulse_tx(1, tx_min);
        end
      join
      play();
      for (int lane = 0; lane < 4; lane++) begin
        if (lane == 1)
          expect_words(lane, flash, 0, GROUPS, $sformatf("tx_clk reset %0d cycles into the flash", offset));
        else
          expect_words(lane, flash, GROUPS, GROUPS, "lane beside the tx_clk reset");
        expect_words(lane, next, GROUPS, GROUPS, "flash after the tx_clk reset");
      end
      reg_access(0, ADDR_STATUS, 32'h0, data);
      if (data[5] !== 1'b1)
        fail($sformatf("PATTERN_DROP of lane 1 is not set after its tx_clk reset: STATUS %08h", data));
      reg_access(1, ADDR_STATUS, 32'h20, data);
    end
  endtask

  // ------------------------------------------------------------------
  // Run the sweeps from a start of all resets held together

  initial begin
    wrong = $test$plusargs("wrong");
    config_reset = new();
    if (wrong)
      note("expecting the opposite outcome of every rast_clk reset");
    repeat (ctl_min) @(posedge ctl_clk);
    @(negedge ctl_clk);
    core_rst_n = 1;
    rast_rst_n = 1;
    ctl_rst_n = 1;
    tx_rst_n = '1;
    note("resets released");

    // Forget words sent before the reset synchronizers acted, which the specification leaves open
    for (int lane = 0; lane < 4; lane++) begin
      if (received[lane].size() > 0)
        note($sformatf("lane %0d sent %0d words before its reset acted", lane, received[lane].size()));
      received[lane].delete();
    end
    repeat (20) @(posedge core_clk);
    sweep_register_port();
    sweep_intake();
    sweep_pattern();
    for (int lane = 0; lane < 4; lane++)
      if (received[lane].size() != 0)
        fail($sformatf("lane %0d sent %0d words beyond the expected flashes", lane, received[lane].size()));
    note($sformatf("%0d flashes made, %0d errors", flash_total, errors));
    if (errors == 0)
      $display("RESETS PASS");
    else
      $display("RESETS FAIL");
    $finish(0);
  end

  initial begin
    #200000;
    fail("watchdog: the sweeps did not end in 200 us");
    $display("RESETS FAIL");
    $finish(0);
  end

endmodule
