// Reset control

module stb_reset_control (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       rast_clk,
  input  logic       rast_rst_n,
  input  logic       ctl_clk,
  input  logic       ctl_rst_n,
  output logic       core_reset_n,
  output logic       core_synced_n,
  output logic [3:0] lane_reset_n,
  output logic       ctl_reset_notice,
  output logic       rast_reset_n,
  output logic       core_reset_notice,
  output logic       ctl_reset_n
);

  logic rast_synced_n;
  logic core_running_rast;
  logic ctl_running_core;

  // Synchronize each domain reset
  stb_reset_sync u_core_sync (
    .clk(core_clk),
    .raw_rst_n(core_rst_n),
    .rst_n(core_synced_n)
  );

  stb_reset_sync u_rast_sync (
    .clk(rast_clk),
    .raw_rst_n(rast_rst_n),
    .rst_n(rast_synced_n)
  );

  stb_reset_sync u_ctl_sync (
    .clk(ctl_clk),
    .raw_rst_n(ctl_rst_n),
    .rst_n(ctl_reset_n)
  );

  // Distribute core and rast resets through one register stage. The core
  // blocks that take inputs from two-flop synchronizers also read
  // core_synced_n, which falls with those inputs, one edge before core_reset_n.
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_synced_n;
    lane_reset_n <= {4{core_synced_n}};
  end

  always_ff @(posedge rast_clk) begin
    rast_reset_n <= rast_synced_n;
  end

  // Tell partner domains of a reset
  stb_sync u_core_notice (
    .clk(rast_clk),
    .d(core_reset_n),
    .q(core_running_rast)
  );

  stb_sync u_ctl_notice (
    .clk(core_clk),
    .d(ctl_reset_n),
    .q(ctl_running_core)
  );

  assign core_reset_notice = !core_running_rast;
  assign ctl_reset_notice = !ctl_running_core;

endmodule
