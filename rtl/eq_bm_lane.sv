// Branch-metric lane

module eq_bm_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [55:0] target,
  input  logic [63:0] feedback,
  input  logic [13:0] metric,
  output logic [13:0] candidate
);

  logic [16:0] error [4];
  logic [3:0]  in_range;
  logic [8:0]  magnitude [4];
  logic [8:0]  magnitude_q [4];
  logic [3:0]  negative_q;
  logic        large_1;
  logic [17:0] row [4][11];
  logic [17:0] product [4];
  logic [17:0] square [4];
  logic        large_2;
  logic [18:0] half_sum [2];
  logic        large_3;
  logic [19:0] total;
  logic [9:0]  branch;

  // take the error of each component, inverted when negative
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      error[c] = {{3{target[14 * c + 13]}}, target[14 * c +: 14]} - {feedback[16 * c + 15], feedback[16 * c +: 16]};
      in_range[c] = (error[c][16:9] == 8'h00) || (error[c][16:9] == 8'hFF && error[c][8:0] != 9'd0);
      magnitude[c] = error[c][8:0] ^ {9{error[c][16]}};
    end
  end

  // An error outside -511..511 squares to 2^18 or more and saturates the
  // metric on its own, so the 12-bit saturation is never formed and only
  // 9-bit magnitudes go on to the squares.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        magnitude_q[c] <= 9'd0;
      end
      negative_q <= 4'd0;
      large_1 <= 1'b0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        magnitude_q[c] <= magnitude[c];
        negative_q[c] <= error[c][16];
      end
      large_1 <= !(&in_range);
    end
  end

  // Square each magnitude m from its folded partial products: row i holds
  // m[i] * 2^2i and the cross terms m[i] * m[j] * 2^(i+j+1) for j > i, which
  // halves the array of a general multiplier. A negative error arrives as
  // m = |e| - 1, and the two last rows add the missing 2m + 1.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 9; i++) begin
        row[c][i] = 18'd0;
        row[c][i][2 * i] = magnitude_q[c][i];
        for (int j = 0; j < 9; j++) begin
          if (j > i) begin
            row[c][i][i + j + 1] = magnitude_q[c][i] & magnitude_q[c][j];
          end
        end
      end
      row[c][9] = {8'd0, magnitude_q[c] & {9{negative_q[c]}}, 1'b0};
      row[c][10] = {17'd0, negative_q[c]};
      product[c] = 18'd0;
      for (int i = 0; i < 11; i++) begin
        product[c] = product[c] + row[c][i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        square[c] <= 18'd0;
      end
      large_2 <= 1'b0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        square[c] <= product[c];
      end
      large_2 <= large_1;
    end
  end

  // add the squares of each phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_sum[0] <= 19'd0;
      half_sum[1] <= 19'd0;
      large_3 <= 1'b0;
    end else begin
      half_sum[0] <= {1'b0, square[0]} + {1'b0, square[1]};
      half_sum[1] <= {1'b0, square[2]} + {1'b0, square[3]};
      large_3 <= large_2;
    end
  end

  // scale and clip the branch metric
  assign total = {1'b0, half_sum[0]} + {1'b0, half_sum[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch <= 10'd0;
    end else if (large_3 || total[19:18] != 2'd0) begin
      branch <= 10'd1023;
    end else begin
      branch <= total[17:8];
    end
  end

  // add the source path metric, modulo 2^14
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate <= 14'd0;
    end else begin
      candidate <= metric + {4'd0, branch};
    end
  end

endmodule
