// Register port and a changed copy

module port_pair (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic [31:0] access_read_data
);

  logic       core_reset_n;
  logic       core_synced_n;
  logic [3:0] lane_reset_n;
  logic       ctl_reset_notice;
  logic       rast_reset_n;
  logic       core_reset_notice;
  logic       ctl_reset_n;

  // Derive the port's resets and notice as the top does
  stb_reset_control u_reset_control (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rast_clk(core_clk),
    .rast_rst_n(1'b1),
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

  port_reset_rules u_rules (.*);

  logic        gold_ack;
  logic [31:0] gold_rdata;
  logic        gold_valid;
  logic        gold_write;
  logic [7:0]  gold_address;
  logic [31:0] gold_data;
  logic        gate_ack;
  logic [31:0] gate_rdata;
  logic        gate_valid;
  logic        gate_write;
  logic [7:0]  gate_address;
  logic [31:0] gate_data;

  stb_register_port gold (
    .ctl_clk(ctl_clk), .ctl_reset_n(ctl_reset_n), .reg_req(reg_req), .reg_we(reg_we),
    .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_ack(gold_ack), .reg_rdata(gold_rdata),
    .core_clk(core_clk), .core_reset_n(core_reset_n), .core_synced_n(core_synced_n),
    .ctl_reset_notice(ctl_reset_notice), .access_valid(gold_valid), .access_write(gold_write),
    .access_address(gold_address), .access_write_data(gold_data), .access_read_data(access_read_data)
  );

  stb_register_port_mutant gate (
    .ctl_clk(ctl_clk), .ctl_reset_n(ctl_reset_n), .reg_req(reg_req), .reg_we(reg_we),
    .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_ack(gate_ack), .reg_rdata(gate_rdata),
    .core_clk(core_clk), .core_reset_n(core_reset_n), .core_synced_n(core_synced_n),
    .ctl_reset_notice(ctl_reset_notice), .access_valid(gate_valid), .access_write(gate_write),
    .access_address(gate_address), .access_write_data(gate_data), .access_read_data(access_read_data)
  );

  // Compare every output of the port, and the access only when it is performed
  always_comb begin
    assert (gold_ack == gate_ack && gold_rdata == gate_rdata && gold_valid == gate_valid);
    if (gold_valid)
      assert (gold_write == gate_write && gold_address == gate_address && gold_data == gate_data);
  end

endmodule
