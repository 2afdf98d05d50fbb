// Sample stream input

module eq_sample_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [47:0] smp_data,
  input  logic        smp_last,
  input  logic        taps_done,
  input  logic        taps_active,
  output logic        fill_half,
  output logic        fill_free,
  output logic [1:0]  half_full,
  input  logic [1:0]  half_release,
  output logic        buf_wr_en,
  output logic        buf_wr_half,
  output logic [7:0]  buf_wr_addr,
  output logic [47:0] buf_wr_data,
  output logic        ev_len_err,
  output logic        ev_orphan,
  output logic        ev_drop,
  output logic        filling
);

  localparam logic [1:0] HALF_FREE = 2'd0;
  localparam logic [1:0] HALF_TAPS = 2'd1;
  localparam logic [1:0] HALF_FILL = 2'd2;
  localparam logic [1:0] HALF_FULL = 2'd3;

  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_KEEP = 2'd1;
  localparam logic [1:0] MODE_SKIP = 2'd2;

  logic       running;
  logic [1:0] mode;
  logic [7:0] beat;
  logic [1:0] half_state [2];
  logic [1:0] fill_state;
  logic       first_ok;
  logic       accept;
  logic       keep_first;
  logic       orphan_first;
  logic       keep_next;
  logic       final_beat;
  logic       length_error;
  logic       burst_good;
  logic       drop_half;
  logic       start_fill;

  // Open the port one cycle after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // Decide what a first beat would do
  assign fill_state = half_state[fill_half];
  assign fill_free = fill_state == HALF_FREE;
  assign first_ok = (fill_state == HALF_TAPS) | (fill_free & ~taps_active);
  assign smp_ready = running & enable & ((mode != MODE_IDLE) | first_ok);
  assign accept = smp_valid & smp_ready;

  // Classify the accepted beat
  assign keep_first = accept & (mode == MODE_IDLE) & (fill_state == HALF_TAPS);
  assign orphan_first = accept & (mode == MODE_IDLE) & fill_free;
  assign keep_next = accept & (mode == MODE_KEEP);
  assign final_beat = beat == 8'd147;
  assign length_error = (keep_first & smp_last) | (keep_next & (final_beat ^ smp_last));
  assign burst_good = keep_next & final_beat & smp_last;
  assign drop_half = length_error;
  assign start_fill = keep_first & ~smp_last;

  // Track the burst in progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_IDLE;
      beat <= '0;
      fill_half <= 1'b0;
    end else begin
      case (mode)
        MODE_IDLE: begin
          if (start_fill) begin
            mode <= MODE_KEEP;
            beat <= 8'd1;
          end else if (orphan_first & ~smp_last) begin
            mode <= MODE_SKIP;
          end
        end
        MODE_KEEP: begin
          if (keep_next) begin
            beat <= beat + 8'd1;
            if (smp_last) begin
              mode <= MODE_IDLE;
            end else if (final_beat) begin
              mode <= MODE_SKIP;
            end
          end
        end
        default: begin
          if (accept & smp_last) begin
            mode <= MODE_IDLE;
          end
        end
      endcase
      if (burst_good) begin
        fill_half <= ~fill_half;
      end
    end
  end

  // Step the state of each half
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic is_fill;

    assign is_fill = fill_half == half;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        half_state[half] <= HALF_FREE;
      end else if (half_release[half] & (half_state[half] == HALF_FULL)) begin
        half_state[half] <= HALF_FREE;
      end else if (is_fill) begin
        if (taps_done & (half_state[half] == HALF_FREE)) begin
          half_state[half] <= HALF_TAPS;
        end else if (start_fill) begin
          half_state[half] <= HALF_FILL;
        end else if (drop_half) begin
          half_state[half] <= HALF_FREE;
        end else if (burst_good) begin
          half_state[half] <= HALF_FULL;
        end
      end
    end

    assign half_full[half] = half_state[half] == HALF_FULL;
  end

  // Write each kept beat to the buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_wr_en <= 1'b0;
      buf_wr_half <= 1'b0;
      buf_wr_addr <= '0;
      buf_wr_data <= '0;
    end else begin
      buf_wr_en <= keep_first | keep_next;
      if (keep_first | keep_next) begin
        buf_wr_half <= fill_half;
        buf_wr_addr <= keep_first ? 8'd0 : beat;
        buf_wr_data <= smp_data;
      end
    end
  end

  // Raise the events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_len_err <= 1'b0;
      ev_orphan <= 1'b0;
      ev_drop <= 1'b0;
    end else begin
      ev_len_err <= length_error;
      ev_orphan <= orphan_first;
      ev_drop <= length_error | orphan_first;
    end
  end

  assign filling = mode == MODE_KEEP;

endmodule
