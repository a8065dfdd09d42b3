// Pattern FIFO fed two patterns that agree while valid

module fifo_pair (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         tx_notice_n,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [127:0] write_pattern,
  input  logic         write_first,
  input  logic [127:0] other_pattern,
  input  logic         other_first,
  input  logic         tx_clk,
  input  logic         tx_rst_n
);

  // Let the second pattern differ only outside write_valid
  always_comb begin
    if (write_valid)
      assume (other_pattern == write_pattern && other_first == write_first);
  end

  always_comb begin
    assume (!scan_en);
  end

  // Place both FIFOs
  logic         gold_written;
  logic         gold_dropped;
  logic         gold_pulse;
  logic [127:0] gold_data;
  logic         gold_valid;
  logic         gold_first;
  logic         gate_written;
  logic         gate_dropped;
  logic         gate_pulse;
  logic [127:0] gate_data;
  logic         gate_valid;
  logic         gate_first;

  stb_lane_pattern_fifo gold (
    .core_clk, .core_rst_n, .tx_notice_n, .scan_en, .write_valid, .write_pattern, .write_first,
    .written(gold_written), .dropped(gold_dropped), .drop_pulse(gold_pulse), .tx_clk, .tx_rst_n,
    .pat_data(gold_data), .pat_valid(gold_valid), .pat_first(gold_first)
  );

  stb_lane_pattern_fifo gate (
    .core_clk, .core_rst_n, .tx_notice_n, .scan_en, .write_valid, .write_pattern(other_pattern),
    .write_first(other_first), .written(gate_written), .dropped(gate_dropped),
    .drop_pulse(gate_pulse), .tx_clk, .tx_rst_n, .pat_data(gate_data),
    .pat_valid(gate_valid), .pat_first(gate_first)
  );

  // Compare every output bit in every step
  always_comb begin
    assert ({gold_written, gold_dropped, gold_pulse, gold_data, gold_valid, gold_first} ==
            {gate_written, gate_dropped, gate_pulse, gate_data, gate_valid, gate_first});
  end

endmodule
