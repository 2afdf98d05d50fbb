// Per-survivor feedback

module eq_feedback (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [383:0] g_taps,
  input  logic [415:0] turned,
  input  logic [2:0]   state,
  input  logic [2:0]   survivor,
  input  logic [14:0]  history,
  output logic [63:0]  feedback
);

  logic [2:0]  symbol [1:7];
  logic [12:0] term [4][1:7];
  logic        carry [4][1:7];
  logic [2:0]  carry_count [4];
  logic [13:0] pair [4][4];
  logic [15:0] pair_wide [4][4];

  // symbols of taps g1 to g7 on the new survivor path
  assign symbol[1] = state;
  assign symbol[2] = survivor;
  assign symbol[3] = history[2:0];
  assign symbol[4] = history[5:3];
  assign symbol[5] = history[8:6];
  assign symbol[6] = history[11:9];
  assign symbol[7] = history[14:12];

  // rotate every tap by its symbol
  for (genvar j = 1; j < 8; j++) begin : g_tap
    for (genvar p = 0; p < 2; p++) begin : g_phase
      eq_rotate u_rotate (
        .plain_i  (g_taps[48 * j + 24 * p +: 12]),
        .plain_q  (g_taps[48 * j + 24 * p + 12 +: 12]),
        .turned_i (turned[52 * j + 26 * p +: 13]),
        .turned_q (turned[52 * j + 26 * p + 13 +: 13]),
        .symbol   (symbol[j]),
        .rot_i    (term[2 * p][j]),
        .rot_q    (term[2 * p + 1][j]),
        .carry_i  (carry[2 * p][j]),
        .carry_q  (carry[2 * p + 1][j])
      );
    end
  end

  // add the terms in pairs, with the negation carries
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      carry_count[c] = {2'd0, carry[c][2]} + {2'd0, carry[c][4]} + {2'd0, carry[c][6]} + {2'd0, carry[c][7]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        for (int n = 0; n < 4; n++) begin
          pair[c][n] <= 14'd0;
        end
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        pair[c][0] <= {term[c][1][12], term[c][1]} + {term[c][2][12], term[c][2]} + {13'd0, carry[c][1]};
        pair[c][1] <= {term[c][3][12], term[c][3]} + {term[c][4][12], term[c][4]} + {13'd0, carry[c][3]};
        pair[c][2] <= {term[c][5][12], term[c][5]} + {term[c][6][12], term[c][6]} + {13'd0, carry[c][5]};
        pair[c][3] <= {term[c][7][12], term[c][7]} + {11'd0, carry_count[c]};
      end
    end
  end

  // sum the pairs, exact in 16 bits
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int n = 0; n < 4; n++) begin
        pair_wide[c][n] = {{2{pair[c][n][13]}}, pair[c][n]};
      end
      feedback[16 * c +: 16] = (pair_wide[c][0] + pair_wide[c][1]) + (pair_wide[c][2] + pair_wide[c][3]);
    end
  end

endmodule
