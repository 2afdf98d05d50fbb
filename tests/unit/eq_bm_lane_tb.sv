// Branch-metric lane unit testbench

`timescale 1ns / 1ps

module eq_bm_lane_tb;

  localparam int CASES = 20000;

  logic        clk;
  logic        rst_n;
  logic [55:0] target;
  logic [63:0] feedback;
  logic [13:0] metric;
  logic [13:0] candidate;

  eq_bm_lane dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .target    (target),
    .feedback  (feedback),
    .metric    (metric),
    .candidate (candidate)
  );

  initial clk = 1'b0;
  always #3.75 clk = ~clk;

  // deterministic random numbers, identical in every simulator
  logic [31:0] seed_state;

  function automatic int unsigned next_random();
    seed_state = seed_state ^ (seed_state << 13);
    seed_state = seed_state ^ (seed_state >> 17);
    seed_state = seed_state ^ (seed_state << 5);
    return seed_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // reference branch metric and candidate
  function automatic logic [13:0] reference(input logic [55:0] t, input logic [63:0] f, input logic [13:0] m);
    int y;
    int total;
    total = 0;
    for (int c = 0; c < 4; c++) begin
      y = int'(signed'(t[14 * c +: 14])) - int'(signed'(f[16 * c +: 16]));
      y = y > 2047 ? 2047 : y < -2048 ? -2048 : y;
      total = total + y * y;
    end
    total = total >> 8;
    total = total > 1023 ? 1023 : total;
    return 14'(int'(m) + total);
  endfunction

  logic [55:0] stim_target [CASES];
  logic [63:0] stim_feedback [CASES];
  logic [13:0] stim_metric [CASES];
  int          errors;

  initial begin
    int kind;
    int t;
    int f;
    logic [13:0] expected;

    seed_state = 32'h5EED_0001;
    errors = 0;
    rst_n = 1'b0;
    target = '0;
    feedback = '0;
    metric = '0;

    // draw errors around the saturation edges and the full range
    for (int n = 0; n < CASES; n++) begin
      kind = next_random() % 4;
      for (int c = 0; c < 4; c++) begin
        t = random_range(-4944, 4943);
        case (kind)
          0: f = t - random_range(-140, 140);
          1: f = t - random_range(-515, 515);
          2: f = t + (next_random() % 2 == 0 ? 511 : -511) + random_range(-2, 2);
          default: f = random_range(-20272, 20272);
        endcase
        stim_target[n][14 * c +: 14] = 14'(t);
        stim_feedback[n][16 * c +: 16] = 16'(f);
      end
      stim_metric[n] = 14'(next_random());
    end
    $display("eq_bm_lane_tb: %0d random branches", CASES);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // the metric joins four cycles after the sample, the candidate a cycle later
    for (int n = 0; n < CASES + 5; n++) begin
      if (n < CASES) begin
        target = stim_target[n];
        feedback = stim_feedback[n];
      end
      if (n >= 4 && n - 4 < CASES) begin
        metric = stim_metric[n - 4];
      end
      @(negedge clk);
      if (n >= 4 && n - 4 < CASES) begin
        expected = reference(stim_target[n - 4], stim_feedback[n - 4], stim_metric[n - 4]);
        if (candidate != expected) begin
          $display("ERROR: case %0d candidate %0d, expected %0d", n - 4, candidate, expected);
          errors = errors + 1;
        end
      end
      if (n % 5000 == 4999) begin
        $display("%0d branches applied, %0d errors so far", n + 1, errors);
      end
    end

    if (errors == 0) begin
      $display("PASS eq_bm_lane_tb");
    end else begin
      $display("FAIL eq_bm_lane_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
