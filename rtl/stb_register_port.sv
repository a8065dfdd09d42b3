// Register port

module stb_register_port (
  input  logic        ctl_clk,
  input  logic        ctl_reset_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        core_synced_n,
  input  logic        ctl_reset_notice,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  logic        request_level;
  logic        acknowledge_level;
  logic        request_synced;
  logic        acknowledge_synced;
  logic [31:0] read_data;

  // Lower reg_ack as soon as reg_req falls. A new request is held back instead
  // until the core side has lowered its acknowledge, which keeps the port fast.
  always_ff @(posedge ctl_clk) begin
    if (!ctl_reset_n) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (!request_level) begin
      if (reg_req && !acknowledge_synced)
        request_level <= 1'b1;
    end else if (!reg_ack) begin
      if (acknowledge_synced) begin
        reg_ack <= 1'b1;
        reg_rdata <= read_data;
      end
    end else if (!reg_req) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end
  end

  // Hold the access fields while the request is raised
  always_ff @(posedge ctl_clk) begin
    if (!request_level) begin
      access_write <= reg_we;
      access_address <= reg_addr;
      access_write_data <= reg_wdata;
    end
  end

  // Cross the request and the acknowledge
  stb_sync u_request_sync (
    .clk(core_clk),
    .d(request_level),
    .q(request_synced)
  );

  stb_sync u_acknowledge_sync (
    .clk(ctl_clk),
    .d(acknowledge_level),
    .q(acknowledge_synced)
  );

  // Perform the access once, out of core reset. A request that crossed after
  // core_rst_n fell waits for the end of the reset, as the synchronizer's
  // output shows the reset no later than the request.
  assign access_valid = request_synced && !acknowledge_level && core_reset_n && core_synced_n;

  // Lower the acknowledge only once the crossed request has fallen, in reset
  // or not, so an access is never repeated. The read data is cleared with both
  // sides in reset, once the request has fallen.
  always_ff @(posedge core_clk) begin
    if (!request_synced) begin
      acknowledge_level <= 1'b0;
      if (!core_reset_n && ctl_reset_notice)
        read_data <= '0;
    end else if (access_valid) begin
      acknowledge_level <= 1'b1;
      read_data <= access_write ? 32'd0 : access_read_data;
    end
  end

endmodule
