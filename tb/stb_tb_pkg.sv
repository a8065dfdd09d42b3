// Testbench reference model

package stb_tb_pkg;

  import stb_pkg::*;

  localparam int K = ORDER_COUNT;
  localparam int LANES = 4;
  localparam int WORDS = FLASH_WORDS;
  localparam int GROUPS = FLASH_GROUPS;

  function automatic bit order_is_permutation(logic [7:0] code);
    logic [3:0] seen;
    seen = '0;
    for (int j = 0; j < 4; j++)
      seen[code[2*j +: 2]] = 1'b1;
    return seen == 4'hF;
  endfunction

  // Register values that shape a flash
  class stb_config;
    logic [7:0] orders [6];
    int margin;
    int limit;

    function new();
      reset();
    endfunction

    function void reset();
      for (int k = 0; k < 6; k++)
        orders[k] = RESET_ORDERS[k];
      margin = 0;
      limit = 'h2000;
    endfunction

    function stb_config copy();
      stb_config other;
      other = new();
      for (int k = 0; k < 6; k++)
        other.orders[k] = orders[k];
      other.margin = margin;
      other.limit = limit;
      return other;
    endfunction

    function string describe();
      string text;
      text = $sformatf("margin %0d limit %0d orders", margin, limit);
      for (int k = 0; k < K; k++)
        text = {text, $sformatf(" %02h", orders[k])};
      return text;
    endfunction
  endclass

  // One flash: its doses, the expected results and what was seen of it
  class stb_flash;
    int id;
    string label;
    logic [255:0] dose [WORDS];

    // Expected results, filled by evaluate
    int margin;
    int limit;
    logic [127:0] pattern [LANES][GROUPS];
    int total [LANES];
    int ceiling [LANES];
    int profile [LANES][16];
    int peak;
    bit sum_error;
    bit alarm;
    int rule_count [3];

    // What the bench saw
    bit cut_allowed [LANES];
    bit late_allowed [LANES];
    bit tx_lost [LANES];
    int group_limit;
    int group_floor;
    bit aborted;
    int received [LANES];
    longint accept_cycle;
    longint start_cycle;
    int last_tx_edge [LANES];
    int flash_last_tx_edge [LANES];
    bit last_word_seen [LANES];
    bit flash_last_seen;
    bit alarm_seen;

    function new(int id_in);
      id = id_in;
      label = "";
      aborted = 0;
      flash_last_seen = 0;
      alarm_seen = 0;
      group_limit = GROUPS;
      group_floor = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        cut_allowed[lane] = 0;
        tx_lost[lane] = 0;
        late_allowed[lane] = 0;
        last_word_seen[lane] = 0;
        received[lane] = 0;
      end
    endfunction

    function logic [3:0] beam_dose(int lane, int word, int beam);
      return dose[word][64*lane + 4*beam +: 4];
    endfunction

    // Apply the pick rule of the load tracker to every lane
    function void evaluate(stb_config cfg);
      int plane [K][16];
      int head [16];
      int load [K][16];
      int count [4];
      int column [16];
      int column_sum;
      int total_sum;
      margin = cfg.margin;
      limit = cfg.limit;

      // Tabulate the plane on each tick
      for (int k = 0; k < K; k++) begin
        int start;
        start = 0;
        for (int t = 0; t < 16; t++)
          plane[k][t] = -1;
        for (int j = 0; j < 4; j++) begin
          int p;
          p = int'(cfg.orders[k][2*j +: 2]);
          for (int n = 0; n < (1 << p); n++)
            plane[k][start + n] = p;
          start += 1 << p;
        end
      end

      for (int r = 0; r < 3; r++)
        rule_count[r] = 0;

      for (int lane = 0; lane < LANES; lane++) begin
        int ceil_part;

        // Sum the total and take the ceiling
        total[lane] = 0;
        for (int w = 0; w < WORDS; w++)
          for (int j = 0; j < 16; j++)
            total[lane] += int'(beam_dose(lane, w, j));
        ceil_part = (total[lane] + 14) / 15;
        ceiling[lane] = ceil_part + margin;
        if (ceiling[lane] > 4095)
          ceiling[lane] = 4095;
        for (int t = 0; t < 16; t++)
          head[t] = ceiling[lane];

        for (int g = 0; g < GROUPS; g++) begin
          int word;
          int half;
          int pick;
          logic [127:0] bits;
          word = g / 2;
          half = g % 2;

          // Count the beams of each plane
          for (int p = 0; p < 4; p++) begin
            count[p] = 0;
            for (int b = 0; b < 8; b++)
              count[p] += int'(beam_dose(lane, word, 8*half + b)[p]);
          end

          // Load each candidate
          for (int k = 0; k < K; k++)
            for (int t = 0; t < 16; t++)
              load[k][t] = (plane[k][t] < 0) ? 0 : count[plane[k][t]];

          // Pick the first fit at offset 0, then at 8, else g mod K
          pick = -1;
          for (int rule = 0; rule < 2 && pick < 0; rule++) begin
            int offset;
            offset = 8 * rule;
            for (int k = 0; k < K && pick < 0; k++) begin
              bit fits;
              fits = 1;
              for (int t = 0; t < 16; t++)
                if (t != 7 && load[k][t] != 0 && load[k][t] > head[t] + offset)
                  fits = 0;
              if (fits) begin
                pick = k;
                rule_count[rule]++;
              end
            end
          end
          if (pick < 0) begin
            pick = g % K;
            rule_count[2]++;
          end

          // Update the headroom and expand the pattern
          bits = '0;
          for (int t = 0; t < 16; t++) begin
            head[t] -= load[pick][t];
            if (plane[pick][t] >= 0)
              for (int b = 0; b < 8; b++)
                bits[16*b + t] = beam_dose(lane, word, 8*half + b)[plane[pick][t]];
          end
          pattern[lane][g] = bits;
        end

        for (int t = 0; t < 16; t++)
          profile[lane][t] = ceiling[lane] - head[t];
      end

      // Check the column
      peak = 0;
      column_sum = 0;
      total_sum = 0;
      for (int t = 0; t < 16; t++) begin
        column[t] = 0;
        for (int lane = 0; lane < LANES; lane++)
          column[t] += profile[lane][t];
        if (column[t] > peak)
          peak = column[t];
        column_sum += column[t];
      end
      for (int lane = 0; lane < LANES; lane++)
        total_sum += total[lane];
      sum_error = column_sum != total_sum;
      alarm = (peak > limit) || sum_error;
    endfunction
  endclass

endpackage
