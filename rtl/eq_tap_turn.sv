// Turned tap store

module eq_tap_turn (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [383:0] g_taps,
  output logic [415:0] turned,
  output logic         ready
);

  logic        running;
  logic [3:0]  index;
  logic [3:0]  index_next;
  logic [23:0] sample;
  logic        stage_valid;
  logic [3:0]  stage_index;
  logic [12:0] stage_diff;
  logic [12:0] stage_sum;
  logic [21:0] diff_five;
  logic [21:0] sum_five;
  logic        scale_valid;
  logic [3:0]  scale_index;
  logic [12:0] scale_diff;
  logic [12:0] scale_sum;
  logic [21:0] scale_diff_five;
  logic [21:0] scale_sum_five;
  logic [21:0] diff_scaled;
  logic [21:0] sum_scaled;

  // step through the 16 tap phases, one a cycle
  assign index_next = start ? 4'd0 : (running ? index + 4'd1 : index);

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      index <= 4'd0;
    end else begin
      index <= index_next;
      if (start) begin
        running <= 1'b1;
      end else if (running && index == 4'd15) begin
        running <= 1'b0;
      end
    end
  end

  // Select the sample through a copy of the index for each three-bit slice. One register
  // drove all 168 select pins of the 24 multiplexers, and placement strung them on a
  // ten-buffer chain across the trellis. keep stops synthesis from merging the copies.
  for (genvar slice = 0; slice < 8; slice++) begin : g_select
    logic [3:0] select;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select <= 4'd0;
      end else begin
        select <= index_next;
      end
    end

    assign sample[3 * slice +: 3] = g_taps[24 * select + 3 * slice +: 3];
  end

  // form i - q and i + q
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_index <= 4'd0;
      stage_diff <= 13'd0;
      stage_sum <= 13'd0;
    end else begin
      stage_valid <= running && !start;
      stage_index <= index;
      stage_diff <= {sample[11], sample[11:0]} - {sample[23], sample[23:12]};
      stage_sum <= {sample[11], sample[11:0]} + {sample[23], sample[23:12]};
    end
  end

  // scale by 181/256 with rounding, as 181 = 5 * 36 + 1
  assign diff_five = {{7{stage_diff[12]}}, stage_diff, 2'd0} + {{9{stage_diff[12]}}, stage_diff};
  assign sum_five = {{7{stage_sum[12]}}, stage_sum, 2'd0} + {{9{stage_sum[12]}}, stage_sum};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
      scale_index <= 4'd0;
      scale_diff <= 13'd0;
      scale_sum <= 13'd0;
      scale_diff_five <= 22'd0;
      scale_sum_five <= 22'd0;
    end else begin
      scale_valid <= stage_valid && !start;
      scale_index <= stage_index;
      scale_diff <= stage_diff;
      scale_sum <= stage_sum;
      scale_diff_five <= diff_five;
      scale_sum_five <= sum_five;
    end
  end

  assign diff_scaled = {scale_diff_five[16:0], 5'd0} + {scale_diff_five[19:0], 2'd0} + {{9{scale_diff[12]}}, scale_diff} + 22'd128;
  assign sum_scaled = {scale_sum_five[16:0], 5'd0} + {scale_sum_five[19:0], 2'd0} + {{9{scale_sum[12]}}, scale_sum} + 22'd128;

  // store the turned tap phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turned <= 416'd0;
      ready <= 1'b0;
    end else begin
      if (scale_valid) begin
        for (int n = 0; n < 16; n++) begin
          if (scale_index == 4'(n)) begin
            turned[26 * n +: 13] <= diff_scaled[20:8];
            turned[26 * n + 13 +: 13] <= sum_scaled[20:8];
          end
        end
      end
      if (start) begin
        ready <= 1'b0;
      end else if (scale_valid && scale_index == 4'd15) begin
        ready <= 1'b1;
      end
    end
  end

endmodule
