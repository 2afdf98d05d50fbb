// Trellis control and survivor store

module eq_trellis #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [2:0]   tsc,
  input  logic [383:0] g_taps,
  input  logic         w_valid,
  output logic         w_ready,
  input  logic [47:0]  w_data,
  output logic         dec_we,
  output logic [7:0]   dec_addr,
  output logic [31:0]  dec_wdata,
  output logic         md_we,
  output logic [7:0]   md_addr,
  output logic [63:0]  md_wdata,
  input  logic         prev_busy,
  output logic         busy,
  output logic         done,
  output logic [7:0]   done_dec_base,
  output logic [7:0]   done_md_base
);

  // lane arrangement
  localparam int GROUPS = (LANES == 16) ? 2 : 1;
  localparam int HALVES = (LANES == 4) ? 2 : 1;
  localparam int FULL_ISSUES = 8 * HALVES / GROUPS;
  localparam int LAST_STEP = 147;

  // training sequence codes, first symbol in the top bit
  localparam logic [25:0] TSC0 = 26'b00100101110000100010010111;
  localparam logic [25:0] TSC1 = 26'b00101101110111100010110111;
  localparam logic [25:0] TSC2 = 26'b01000011101110100100001110;
  localparam logic [25:0] TSC3 = 26'b01000111101101000100011110;
  localparam logic [25:0] TSC4 = 26'b00011010111001000001101011;
  localparam logic [25:0] TSC5 = 26'b01001110101100000100111010;
  localparam logic [25:0] TSC6 = 26'b10100111110110001010011111;
  localparam logic [25:0] TSC7 = 26'b11101111000100101110111100;
  localparam logic [207:0] TSC_CODES = {TSC7, TSC6, TSC5, TSC4, TSC3, TSC2, TSC1, TSC0};

  // controller states
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] TURN = 2'd1;
  localparam logic [1:0] WAIT = 2'd2;
  localparam logic [1:0] ISSUE = 2'd3;

  logic [1:0]   state;
  logic [25:0]  code;
  logic [415:0] turned;
  logic         turn_ready;

  // sample holder
  logic [47:0]  w_hold;
  logic         w_held;
  logic [7:0]   w_count;

  // step counters and the next step's kind
  logic [7:0]   issue_k;
  logic [6:0]   issue_j;
  logic [7:0]   train_offset;
  logic         next_known;
  logic [2:0]   next_symbol;
  logic         next_comparing;
  logic         next_overlap;
  logic         go;
  logic         pending;
  logic [3:0]   issue_cycle;
  logic         step_full;
  logic [2:0]   step_symbol;
  logic [7:0]   run_k;
  logic [6:0]   run_j;
  logic         run_comparing;

  // issue token
  logic [3:0]          issue_index;
  logic                issue_full;
  logic [2:0]          issue_symbol;
  logic [3:0]          issue_count;
  logic                issue_last;
  logic [3*GROUPS-1:0] token_dest [10];
  logic [GROUPS-1:0]   token_group [10];
  logic                token_valid [10];
  logic                token_half [10];
  logic                token_compare [10];
  logic                token_first [10];
  logic                token_last [10];
  logic                token_inject [10];
  logic                inject;

  // survivor store
  logic [13:0]  pm [8];
  logic [13:0]  pm_next [8];
  logic [7:0]   valid;
  logic [7:0]   valid_next;
  logic [17:0]  hist [8];
  logic [17:0]  hist_next [8];
  logic [63:0]  feedback [8];
  logic [63:0]  feedback_next [8];
  logic [2:0]   pointer [8];
  logic [15:0]  field [8];

  // datapath
  logic [55:0]  target [GROUPS];
  logic [13:0]  lane_candidate [LANES];
  logic [111:0] candidates [GROUPS];
  logic [2:0]   acs_survivor [GROUPS];
  logic [13:0]  acs_metric [GROUPS];
  logic [15:0]  acs_field [GROUPS];
  logic [7:0]   acs_select [GROUPS];
  logic [14:0]  survivor_history [GROUPS];
  logic [2:0]   survivor [GROUPS];
  logic [13:0]  survivor_metric [GROUPS];
  logic [63:0]  feedback_new [GROUPS];
  logic         update_active;
  logic         feedback_active;

  // commit and addresses
  logic         commit;
  logic         md_second;
  logic         finish;
  logic [7:0]   dec_base;
  logic [7:0]   md_base;

  // turn the taps by 45 degrees once a burst
  eq_tap_turn u_tap_turn (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (start && state == IDLE),
    .g_taps (g_taps),
    .turned (turned),
    .ready  (turn_ready)
  );

  // decode the next step from its index
  assign train_offset = issue_k - 8'd61;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_known <= 1'b0;
      next_symbol <= 3'd0;
      next_comparing <= 1'b0;
      next_overlap <= 1'b0;
    end else begin
      next_known <= issue_k <= 8'd2 || issue_k >= 8'd145 || (issue_k >= 8'd61 && issue_k <= 8'd86);
      if (issue_k >= 8'd61 && issue_k <= 8'd86 && code[5'd25 - train_offset[4:0]]) begin
        next_symbol <= 3'd4;
      end else begin
        next_symbol <= 3'd0;
      end
      next_comparing <= (issue_k >= 8'd4 && issue_k <= 8'd61) || (issue_k >= 8'd88 && issue_k <= 8'd145);
      next_overlap <= issue_k >= 8'd108 || (issue_k >= 8'd16 && issue_k <= 8'd61) || (issue_k >= 8'd88 && issue_k <= 8'd145);
    end
  end

  // The stall zones follow from the bases: decision words of steps 108 and
  // later, and metric words of comparing step 12 (step 16) and later, land
  // on the previous burst's words.
  assign go = state == WAIT && !pending && w_held && issue_k <= 8'd147 && !(prev_busy && next_overlap);

  // form the issue token
  assign issue_index = (state == ISSUE) ? issue_cycle : 4'd0;
  assign issue_full = (state == ISSUE) ? step_full : !next_known;
  assign issue_symbol = (state == ISSUE) ? step_symbol : next_symbol;
  assign issue_count = issue_full ? FULL_ISSUES[3:0] : HALVES[3:0];
  assign issue_last = issue_index == issue_count - 4'd1;

  always_comb begin
    token_valid[0] = go || state == ISSUE;
    token_half[0] = (HALVES == 2) ? issue_index[0] : 1'b0;
    token_compare[0] = (HALVES == 2) ? issue_index[0] : 1'b1;
    token_first[0] = issue_index == HALVES[3:0] - 4'd1;
    token_last[0] = issue_last;
    token_inject[0] = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      token_group[0][g] = issue_full || g == 0;
      if (!issue_full) begin
        token_dest[0][3 * g +: 3] = issue_symbol;
      end else if (HALVES == 2) begin
        token_dest[0][3 * g +: 3] = issue_index[3:1];
      end else begin
        token_dest[0][3 * g +: 3] = 3'(issue_index * GROUPS + g);
      end
    end
  end

  // Token position n travels with the destination issued n cycles earlier:
  // 1 to 5 are the lane stages, 6 and 7 the compare, 8 the survivor update
  // with the first feedback stage and 9 the feedback sum.
  // move the token down the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 1; n < 10; n++) begin
        token_valid[n] <= 1'b0;
        token_half[n] <= 1'b0;
        token_compare[n] <= 1'b0;
        token_first[n] <= 1'b0;
        token_last[n] <= 1'b0;
        token_inject[n] <= 1'b0;
        token_group[n] <= '0;
        token_dest[n] <= '0;
      end
    end else begin
      for (int n = 1; n < 10; n++) begin
        token_valid[n] <= token_valid[n - 1];
        token_half[n] <= token_half[n - 1];
        token_compare[n] <= token_compare[n - 1];
        token_first[n] <= token_first[n - 1];
        token_last[n] <= token_last[n - 1];
        token_inject[n] <= token_inject[n - 1];
        token_group[n] <= token_group[n - 1];
        token_dest[n] <= token_dest[n - 1];
      end

      // start the burst with state 0, metric 0 and a history of symbol 0
      if (inject) begin
        token_valid[8] <= 1'b1;
        token_compare[8] <= 1'b1;
        token_first[8] <= 1'b1;
        token_last[8] <= 1'b1;
        token_inject[8] <= 1'b1;
        token_group[8] <= GROUPS'(1);
        token_dest[8] <= '0;
      end
    end
  end

  assign inject = state == TURN && turn_ready;
  assign update_active = token_valid[8] && token_compare[8];
  assign feedback_active = token_valid[9] && token_compare[9];

  // run the controller
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      code <= 26'd0;
      issue_k <= 8'd0;
      issue_j <= 7'd0;
      issue_cycle <= 4'd0;
      step_full <= 1'b0;
      step_symbol <= 3'd0;
      run_k <= 8'd0;
      run_j <= 7'd0;
      run_comparing <= 1'b0;
      pending <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= TURN;
            code <= TSC_CODES[26 * tsc +: 26];
            issue_k <= 8'd0;
            issue_j <= 7'd0;
          end
        end
        TURN: begin
          if (turn_ready) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (go) begin
            step_full <= !next_known;
            step_symbol <= next_symbol;
            run_k <= issue_k;
            run_j <= issue_j;
            run_comparing <= next_comparing;
            issue_k <= issue_k + 8'd1;
            if (next_comparing) begin
              issue_j <= issue_j + 7'd1;
            end
            if (!issue_last) begin
              state <= ISSUE;
              issue_cycle <= 4'd1;
            end
          end
        end
        default: begin
          issue_cycle <= issue_cycle + 4'd1;
          if (issue_last) begin
            state <= WAIT;
          end
        end
      endcase

      // end the burst once its last decision word is out
      if (finish) begin
        state <= IDLE;
      end

      if (go || inject) begin
        pending <= 1'b1;
      end else if (update_active && token_last[8]) begin
        pending <= 1'b0;
      end
    end
  end

  assign busy = state != IDLE;

  // hold one whitened sample for the step
  assign w_ready = busy && !w_held && w_count != 8'd148;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_hold <= 48'd0;
      w_held <= 1'b0;
      w_count <= 8'd0;
    end else begin
      if (state == IDLE) begin
        w_count <= 8'd0;
      end else if (w_valid && w_ready) begin
        w_count <= w_count + 8'd1;
      end
      if (w_valid && w_ready) begin
        w_hold <= w_data;
        w_held <= 1'b1;
      end else if (token_valid[0] && issue_last) begin
        w_held <= 1'b0;
      end
    end
  end

  // subtract the destination's rotated g0 from the sample
  for (genvar g = 0; g < GROUPS; g++) begin : g_target
    logic [12:0] tap0 [4];
    logic        tap0_carry [4];
    logic [55:0] target_d;

    for (genvar p = 0; p < 2; p++) begin : g_phase
      eq_rotate u_rotate (
        .plain_i  (g_taps[24 * p +: 12]),
        .plain_q  (g_taps[24 * p + 12 +: 12]),
        .turned_i (turned[26 * p +: 13]),
        .turned_q (turned[26 * p + 13 +: 13]),
        .symbol   (token_dest[0][3 * g +: 3]),
        .rot_i    (tap0[2 * p]),
        .rot_q    (tap0[2 * p + 1]),
        .carry_i  (tap0_carry[2 * p]),
        .carry_q  (tap0_carry[2 * p + 1])
      );
    end

    for (genvar c = 0; c < 4; c++) begin : g_component
      assign target_d[14 * c +: 14] = {{2{w_hold[12 * c + 11]}}, w_hold[12 * c +: 12]} + ~{tap0[c][12], tap0[c]} + {13'd0, !tap0_carry[c]};
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        target[g] <= 56'd0;
      end else begin
        target[g] <= target_d;
      end
    end
  end

  // branch-metric lanes, one source state each
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [63:0] lane_feedback;
    logic [13:0] lane_pm;

    if (HALVES == 2) begin : g_shared
      // Give each 16 bits of a lane's feedback multiplexer a copy of the half select, which
      // otherwise drives every lane through a deep buffer tree. keep goes on the process,
      // because on the variable it does not stop synthesis from merging the copies.
      for (genvar part = 0; part < 4; part++) begin : g_part
        logic half_select;

        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            half_select <= 1'b0;
          end else begin
            half_select <= token_half[0];
          end
        end

        assign lane_feedback[16 * part +: 16] = half_select ? feedback[l + 4][16 * part +: 16] : feedback[l][16 * part +: 16];
      end

      assign lane_pm = token_half[5] ? pm[l + 4] : pm[l];
    end else begin : g_own
      assign lane_feedback = feedback[l % 8];
      assign lane_pm = pm[l % 8];
    end

    eq_bm_lane u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .target    (target[l / 8]),
      .feedback  (lane_feedback),
      .metric    (lane_pm),
      .candidate (lane_candidate[l])
    );
  end

  // gather the eight candidates of each destination
  if (HALVES == 2) begin : g_merge
    logic [55:0] low_candidates;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        low_candidates <= 56'd0;
      end else if (!token_half[6]) begin
        low_candidates <= {lane_candidate[3], lane_candidate[2], lane_candidate[1], lane_candidate[0]};
      end
    end

    assign candidates[0] = {lane_candidate[3], lane_candidate[2], lane_candidate[1], lane_candidate[0], low_candidates};
  end else begin : g_direct
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      for (genvar a = 0; a < 8; a++) begin : g_source
        assign candidates[g][14 * a +: 14] = lane_candidate[8 * g + a];
      end
    end
  end

  // compare and select, then feed back the new survivors
  for (genvar g = 0; g < GROUPS; g++) begin : g_acs
    eq_acs u_acs (
      .clk          (clk),
      .rst_n        (rst_n),
      .candidates   (candidates[g]),
      .source_valid (valid),
      .select       (acs_select[g]),
      .survivor     (acs_survivor[g]),
      .metric       (acs_metric[g]),
      .field        (acs_field[g])
    );

    // look up the survivor's history while the compare finishes
    logic [14:0] history_d;

    always_comb begin
      history_d = 15'd0;
      for (int a = 0; a < 8; a++) begin
        history_d = history_d | (hist[a][14:0] & {15{acs_select[g][a] && !inject}});
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        survivor_history[g] <= 15'd0;
      end else begin
        survivor_history[g] <= history_d;
      end
    end

    assign survivor[g] = token_inject[8] ? 3'd0 : acs_survivor[g];
    assign survivor_metric[g] = token_inject[8] ? 14'd0 : acs_metric[g];

    eq_feedback u_feedback (
      .clk      (clk),
      .rst_n    (rst_n),
      .g_taps   (g_taps),
      .turned   (turned),
      .state    (token_dest[8][3 * g +: 3]),
      .survivor (survivor[g]),
      .history  (survivor_history[g]),
      .feedback (feedback_new[g])
    );
  end

  // update the survivors of each decided destination
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 8; b++) begin
        pm[b] <= 14'd0;
        pm_next[b] <= 14'd0;
        hist[b] <= 18'd0;
        hist_next[b] <= 18'd0;
        feedback[b] <= 64'd0;
        feedback_next[b] <= 64'd0;
        pointer[b] <= 3'd0;
        field[b] <= 16'd0;
      end
      valid <= 8'd0;
      valid_next <= 8'd0;
    end else begin
      // clear the history at the start of a burst
      if (start && state == IDLE) begin
        for (int b = 0; b < 8; b++) begin
          hist[b] <= 18'd0;
        end
        valid_next <= 8'd0;
      end

      // take over the new survivors as a step starts
      if (go) begin
        for (int b = 0; b < 8; b++) begin
          pm[b] <= pm_next[b];
          hist[b] <= hist_next[b];
        end
        valid <= valid_next;
        valid_next <= 8'd0;
      end

      if (update_active) begin
        for (int b = 0; b < 8; b++) begin
          if (token_first[8]) begin
            pointer[b] <= 3'd0;
            field[b] <= 16'd0;
          end
          for (int g = 0; g < GROUPS; g++) begin
            if (token_group[8][g] && token_dest[8][3 * g +: 3] == 3'(b)) begin
              pm_next[b] <= survivor_metric[g];
              valid_next[b] <= 1'b1;
              hist_next[b] <= {survivor_history[g], survivor[g]};
              pointer[b] <= survivor[g];
              field[b] <= acs_field[g];
            end
          end
        end
      end

      // At four lanes the feedback of the first destinations is ready while
      // later destinations still read the old values, so it is staged in
      // feedback_next and copied over with the last destination of the step.
      if (feedback_active) begin
        for (int b = 0; b < 8; b++) begin
          for (int g = 0; g < GROUPS; g++) begin
            if (token_group[9][g] && token_dest[9][3 * g +: 3] == 3'(b)) begin
              if (HALVES == 2) begin
                feedback_next[b] <= feedback_new[g];
              end else begin
                feedback[b] <= feedback_new[g];
              end
            end
          end
          if (HALVES == 2 && token_last[9]) begin
            if (token_dest[9][2:0] == 3'(b)) begin
              feedback[b] <= feedback_new[0];
            end else begin
              feedback[b] <= feedback_next[b];
            end
          end
        end
      end
    end
  end

  // write the decision word and the metric words of the step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit <= 1'b0;
      md_second <= 1'b0;
      finish <= 1'b0;
      done <= 1'b0;
      dec_we <= 1'b0;
      dec_addr <= 8'd0;
      dec_wdata <= 32'd0;
      md_we <= 1'b0;
      md_addr <= 8'd0;
      md_wdata <= 64'd0;
      dec_base <= 8'd0;
      md_base <= 8'd0;
    end else begin
      commit <= update_active && token_last[8] && !token_inject[8];
      dec_we <= commit;
      md_we <= (commit && run_comparing) || md_second;
      md_second <= commit && run_comparing;
      finish <= commit && run_k == LAST_STEP[7:0];
      done <= finish;
      if (commit) begin
        dec_addr <= dec_base + run_k;
        for (int b = 0; b < 8; b++) begin
          dec_wdata[3 * b +: 3] <= pointer[b];
        end
        dec_wdata[31:24] <= 8'd0;
        md_addr <= md_base + {run_j, 1'b0};
        md_wdata <= {field[3], field[2], field[1], field[0]};
      end else if (md_second) begin
        md_addr <= md_addr + 8'd1;
        md_wdata <= {field[7], field[6], field[5], field[4]};
      end

      // place the next burst after this one
      if (done) begin
        dec_base <= dec_base + 8'd148;
        md_base <= md_base + 8'd232;
      end
    end
  end

  assign done_dec_base = dec_base;
  assign done_md_base = md_base;

endmodule
