// Add-compare-select

module eq_acs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [111:0] candidates,
  input  logic [7:0]   source_valid,
  output logic [7:0]   select,
  output logic [2:0]   survivor,
  output logic [13:0]  metric,
  output logic [15:0]  field
);

  // bits d(3i+2), d(3i+1), d(3i) of symbols 7 down to 0
  localparam logic [23:0] SYMBOL_BITS = 24'b011_001_101_100_000_010_110_111;

  logic [13:0] candidate [8];
  logic [7:0]  beats [8];
  logic [7:0]  bit_set [3];
  logic [7:0]  best;
  logic [7:0]  second;
  logic [7:0]  group_best [3][2];
  logic [2:0]  best_bits;
  logic [7:0]  opposite [3];

  logic [13:0] candidate_q [8];
  logic [7:0]  best_q;
  logic [7:0]  second_q;
  logic [7:0]  opposite_q [3];
  logic        second_valid_q;
  logic [2:0]  opposite_valid_q;
  logic [2:0]  best_bits_q;
  logic [2:0]  second_bits_q;

  logic [13:0] best_metric;
  logic [13:0] second_metric;
  logic [13:0] opposite_metric [3];
  logic [2:0]  best_index;
  logic [2:0]  second_index;
  logic [13:0] second_diff;
  logic [13:0] opposite_diff [3];
  logic [4:0]  dc;
  logic [3:0]  q_bit [3];
  logic [2:0]  agree;
  logic [3:0]  q_lo;
  logic [3:0]  q_hi;

  for (genvar a = 0; a < 8; a++) begin : g_unpack
    assign candidate[a] = candidates[14 * a +: 14];
  end

  // rank every pair of sources, ties to the lower index
  for (genvar x = 0; x < 8; x++) begin : g_row
    for (genvar y = 0; y < 8; y++) begin : g_column
      if (x < y) begin : g_lower
        logic [13:0] diff;
        assign diff = candidate[y] - candidate[x];
        assign beats[x][y] = source_valid[x] && (!source_valid[y] || !diff[13]);
      end else if (x > y) begin : g_upper
        assign beats[x][y] = !beats[y][x];
      end else begin : g_self
        assign beats[x][y] = 1'b1;
      end
    end
  end

  // find the best, the runner-up and the best of each bit group
  for (genvar i = 0; i < 3; i++) begin : g_bit_set
    for (genvar a = 0; a < 8; a++) begin : g_symbol
      assign bit_set[i][a] = SYMBOL_BITS[3 * a + i];
    end
  end

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      best[x] = &beats[x];
    end
    for (int x = 0; x < 8; x++) begin
      second[x] = !best[x] && (&(beats[x] | best));
    end
    for (int i = 0; i < 3; i++) begin
      for (int x = 0; x < 8; x++) begin
        group_best[i][1][x] = bit_set[i][x] && (&(beats[x] | ~bit_set[i]));
        group_best[i][0][x] = !bit_set[i][x] && (&(beats[x] | bit_set[i]));
      end
      best_bits[i] = |(best & bit_set[i]);
      opposite[i] = best_bits[i] ? group_best[i][0] : group_best[i][1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int a = 0; a < 8; a++) begin
        candidate_q[a] <= 14'd0;
      end
      best_q <= 8'd0;
      second_q <= 8'd0;
      for (int i = 0; i < 3; i++) begin
        opposite_q[i] <= 8'd0;
      end
      second_valid_q <= 1'b0;
      opposite_valid_q <= 3'd0;
      best_bits_q <= 3'd0;
      second_bits_q <= 3'd0;
    end else begin
      for (int a = 0; a < 8; a++) begin
        candidate_q[a] <= candidate[a];
      end
      best_q <= best;
      second_q <= second;
      for (int i = 0; i < 3; i++) begin
        opposite_q[i] <= opposite[i];
        opposite_valid_q[i] <= |(opposite[i] & source_valid);
        second_bits_q[i] <= |(second & bit_set[i]);
      end
      second_valid_q <= |(second & source_valid);
      best_bits_q <= best_bits;
    end
  end

  // The one-hot best source leaves a cycle ahead of survivor, so that the
  // survivor's history can be looked up in the compare's second cycle.
  assign select = best_q;

  // select the metrics and indices
  always_comb begin
    best_metric = 14'd0;
    second_metric = 14'd0;
    best_index = 3'd0;
    second_index = 3'd0;
    for (int i = 0; i < 3; i++) begin
      opposite_metric[i] = 14'd0;
    end
    for (int a = 0; a < 8; a++) begin
      best_metric = best_metric | (candidate_q[a] & {14{best_q[a]}});
      second_metric = second_metric | (candidate_q[a] & {14{second_q[a]}});
      best_index = best_index | (a[2:0] & {3{best_q[a]}});
      second_index = second_index | (a[2:0] & {3{second_q[a]}});
      for (int i = 0; i < 3; i++) begin
        opposite_metric[i] = opposite_metric[i] | (candidate_q[a] & {14{opposite_q[i][a]}});
      end
    end
  end

  // clip the metric differences
  always_comb begin
    second_diff = second_metric - best_metric;
    if (!second_valid_q || second_diff > 14'd31) begin
      dc = 5'd31;
    end else begin
      dc = second_diff[4:0];
    end
    for (int i = 0; i < 3; i++) begin
      opposite_diff[i] = opposite_metric[i] - best_metric;
      if (!opposite_valid_q[i] || opposite_diff[i] > 14'd31) begin
        q_bit[i] = 4'd15;
      end else begin
        q_bit[i] = opposite_diff[i][4:1];
      end
    end
  end

  // give the first two agreeing bits their differences
  assign agree = ~(best_bits_q ^ second_bits_q);

  always_comb begin
    q_lo = 4'd15;
    q_hi = 4'd15;
    if (agree[0]) begin
      q_lo = q_bit[0];
      if (agree[1]) begin
        q_hi = q_bit[1];
      end else if (agree[2]) begin
        q_hi = q_bit[2];
      end
    end else if (agree[1]) begin
      q_lo = q_bit[1];
      if (agree[2]) begin
        q_hi = q_bit[2];
      end
    end else if (agree[2]) begin
      q_lo = q_bit[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      survivor <= 3'd0;
      metric <= 14'd0;
      field <= 16'd0;
    end else begin
      survivor <= best_index;
      metric <= best_metric;
      field <= {second_index, dc, q_lo, q_hi};
    end
  end

endmodule
