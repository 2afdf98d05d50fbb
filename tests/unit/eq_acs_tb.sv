// Add-compare-select unit testbench

`timescale 1ns / 1ps

module eq_acs_tb;

  localparam int CASES = 20000;

  // bits d(3i+2), d(3i+1), d(3i) of symbols 7 down to 0
  localparam logic [23:0] SYMBOL_BITS = 24'b011_001_101_100_000_010_110_111;

  logic         clk;
  logic         rst_n;
  logic [111:0] candidates;
  logic [7:0]   source_valid;
  logic [7:0]   select;
  logic [2:0]   survivor;
  logic [13:0]  metric;
  logic [15:0]  field;

  eq_acs dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .candidates   (candidates),
    .source_valid (source_valid),
    .select       (select),
    .survivor     (survivor),
    .metric       (metric),
    .field        (field)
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

  function automatic logic better(input logic [13:0] u, input logic [13:0] v);
    logic [13:0] diff;
    diff = u - v;
    return diff[13];
  endfunction

  function automatic logic bit_of(input int symbol, input int i);
    return SYMBOL_BITS[3 * symbol + i];
  endfunction

  // reference compare, written after the plan's rules
  task automatic reference(input logic [111:0] cand_in, input logic [7:0] valid_in,
                           output int best, output logic [13:0] best_metric, output logic [15:0] best_field,
                           output int sources);
    logic [13:0] cand [8];
    int c;
    int rival;
    int dc;
    int q [2];
    int used;
    logic [13:0] diff;

    for (int a = 0; a < 8; a++) begin
      cand[a] = cand_in[14 * a +: 14];
    end
    best = -1;
    sources = 0;
    for (int a = 0; a < 8; a++) begin
      if (valid_in[a]) begin
        sources = sources + 1;
        if (best < 0 || better(cand[a], cand[best])) begin
          best = a;
        end
      end
    end
    best_metric = cand[best];

    // competitor and the opposite-bit differences
    c = -1;
    for (int a = 0; a < 8; a++) begin
      if (valid_in[a] && a != best && (c < 0 || better(cand[a], cand[c]))) begin
        c = a;
      end
    end
    best_field = 16'd0;
    if (c >= 0) begin
      diff = cand[c] - cand[best];
      dc = diff > 31 ? 31 : int'(diff);
      q[0] = 15;
      q[1] = 15;
      used = 0;
      for (int i = 0; i < 3; i++) begin
        if (bit_of(c, i) == bit_of(best, i)) begin
          rival = -1;
          for (int a = 0; a < 8; a++) begin
            if (valid_in[a] && bit_of(a, i) != bit_of(best, i) && (rival < 0 || better(cand[a], cand[rival]))) begin
              rival = a;
            end
          end
          if (rival >= 0) begin
            diff = cand[rival] - cand[best];
            q[used] = (diff >> 1) > 15 ? 15 : int'(diff >> 1);
          end
          used = used + 1;
        end
      end
      best_field = {3'(c), 5'(dc), 4'(q[0]), 4'(q[1])};
    end
  endtask

  logic [111:0] stim_cand [CASES];
  logic [7:0]   stim_valid [CASES];
  int           errors;
  int           checked_fields;

  initial begin
    int kind;
    int base;
    int spread;
    int best;
    int sources;
    logic [13:0] best_metric;
    logic [15:0] best_field;

    seed_state = 32'h0BAD_5EED;
    errors = 0;
    checked_fields = 0;
    rst_n = 1'b0;
    candidates = '0;
    source_valid = 8'd1;

    // draw candidates near a random base, so that they wrap and tie
    for (int n = 0; n < CASES; n++) begin
      kind = next_random() % 5;
      base = next_random() % 16384;
      spread = kind == 0 ? 4 : kind == 1 ? 40 : kind == 2 ? 1024 : 4000;
      for (int a = 0; a < 8; a++) begin
        stim_cand[n][14 * a +: 14] = 14'(base + next_random() % spread);
      end

      // put the others just around the clipping points of dc and q
      if (kind == 4) begin
        for (int a = 0; a < 8; a++) begin
          stim_cand[n][14 * a +: 14] = 14'(base + (a == n % 8 ? 0 : 29 + next_random() % 6));
        end
      end
      case (next_random() % 4)
        0: stim_valid[n] = 8'hFF;
        1: stim_valid[n] = 8'(1 << (next_random() % 8));
        default: stim_valid[n] = 8'(next_random());
      endcase
      if (stim_valid[n] == 8'd0) begin
        stim_valid[n] = 8'h80;
      end
    end
    $display("eq_acs_tb: %0d random compares", CASES);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // apply one compare a cycle and check both of its cycles
    for (int n = 0; n < CASES + 1; n++) begin
      if (n < CASES) begin
        candidates = stim_cand[n];
        source_valid = stim_valid[n];
      end
      @(negedge clk);
      if (n < CASES) begin
        reference(stim_cand[n], stim_valid[n], best, best_metric, best_field, sources);
        if (select != 8'(1 << best)) begin
          $display("ERROR: case %0d select %02h, expected source %0d", n, select, best);
          errors = errors + 1;
        end
      end
      if (n >= 1 && n - 1 < CASES) begin
        reference(stim_cand[n - 1], stim_valid[n - 1], best, best_metric, best_field, sources);
        if (survivor != 3'(best) || metric != best_metric) begin
          $display("ERROR: case %0d survivor %0d metric %0d, expected %0d and %0d", n - 1, survivor, metric, best, best_metric);
          errors = errors + 1;
        end
        if (sources > 1) begin
          checked_fields = checked_fields + 1;
          if (field != best_field) begin
            $display("ERROR: case %0d field %04h, expected %04h", n - 1, field, best_field);
            errors = errors + 1;
          end
        end
      end
      if (n % 5000 == 4999) begin
        $display("%0d compares applied, %0d errors so far", n + 1, errors);
      end
    end

    $display("eq_acs_tb: %0d survivors and %0d difference fields checked", CASES, checked_fields);
    if (errors == 0) begin
      $display("PASS eq_acs_tb");
    end else begin
      $display("FAIL eq_acs_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
