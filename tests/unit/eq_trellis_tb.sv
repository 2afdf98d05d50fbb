// Trellis unit testbench

`timescale 1ns / 1ps

module eq_trellis_tb;

  parameter int LANES = 4;

  localparam int WORDS_PER_BURST = 537;
  localparam int MAX_BURSTS = 256;
  localparam int TIMEOUT = 20000;

  logic         clk;
  logic         rst_n;
  logic         start;
  logic [2:0]   tsc;
  logic [383:0] g_taps;
  logic         w_valid;
  logic         w_ready;
  logic [47:0]  w_data;
  logic         dec_we;
  logic [7:0]   dec_addr;
  logic [31:0]  dec_wdata;
  logic         md_we;
  logic [7:0]   md_addr;
  logic [63:0]  md_wdata;
  logic         prev_busy;
  logic         busy;
  logic         done;
  logic [7:0]   done_dec_base;
  logic [7:0]   done_md_base;

  eq_trellis #(.LANES(LANES)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .tsc           (tsc),
    .g_taps        (g_taps),
    .w_valid       (w_valid),
    .w_ready       (w_ready),
    .w_data        (w_data),
    .dec_we        (dec_we),
    .dec_addr      (dec_addr),
    .dec_wdata     (dec_wdata),
    .md_we         (md_we),
    .md_addr       (md_addr),
    .md_wdata      (md_wdata),
    .prev_busy     (prev_busy),
    .busy          (busy),
    .done          (done),
    .done_dec_base (done_dec_base),
    .done_md_base  (done_md_base)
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

  logic [63:0] vectors [MAX_BURSTS * WORDS_PER_BURST];
  logic [31:0] dec_mem [256];
  logic [63:0] md_mem [256];
  int          bursts;
  int          errors;
  int          cycle;

  // stream control
  int          burst_index;
  int          sample_index;
  int          gap_percent;
  logic        feeding;

  // write checks of the burst in work
  int          dec_writes;
  int          md_writes;
  logic [7:0]  cur_dec_base;
  logic [7:0]  cur_md_base;
  logic        has_prev;
  int          stall_hold;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // offer whitened samples with random gaps
  always @(posedge clk) begin
    if (w_valid && w_ready) begin
      sample_index = sample_index + 1;
    end
    if (feeding && sample_index < 148 && (w_valid && !w_ready ? 1'b1 : (next_random() % 100) >= gap_percent)) begin
      w_valid <= 1'b1;
      w_data <= vectors[burst_index * WORDS_PER_BURST + 9 + sample_index][47:0];
    end else if (!(w_valid && !w_ready)) begin
      w_valid <= 1'b0;
    end
  end

  // record memory writes and check their addresses
  always @(posedge clk) begin
    if (rst_n && dec_we) begin
      dec_mem[dec_addr] <= dec_wdata;
      if (8'(dec_addr - cur_dec_base) != 8'(dec_writes)) begin
        $display("ERROR: decision write %0d at %0d, base %0d", dec_writes, dec_addr, cur_dec_base);
        errors = errors + 1;
      end
      if (prev_busy && has_prev && 8'(dec_addr - cur_dec_base) >= 8'd108) begin
        $display("ERROR: decision write at %0d into the previous burst while it is busy", dec_addr);
        errors = errors + 1;
      end
      dec_writes = dec_writes + 1;
    end
    if (rst_n && md_we) begin
      md_mem[md_addr] <= md_wdata;
      if (8'(md_addr - cur_md_base) != 8'(md_writes)) begin
        $display("ERROR: metric write %0d at %0d, base %0d", md_writes, md_addr, cur_md_base);
        errors = errors + 1;
      end
      if (prev_busy && has_prev && 8'(md_addr - cur_md_base) >= 8'd24) begin
        $display("ERROR: metric write at %0d into the previous burst while it is busy", md_addr);
        errors = errors + 1;
      end
      md_writes = md_writes + 1;
    end
  end

  // release the previous burst after a random hold
  always @(posedge clk) begin
    if (stall_hold > 0) begin
      stall_hold <= stall_hold - 1;
      prev_busy <= 1'b1;
    end else begin
      prev_busy <= 1'b0;
    end
  end

  task automatic run_burst(input int n, input int gaps, input int hold, output int cycles);
    int base;
    int first;
    logic [63:0] expect_word;

    base = n * WORDS_PER_BURST;
    burst_index = n;
    sample_index = 0;
    gap_percent = gaps;
    dec_writes = 0;
    md_writes = 0;
    stall_hold = hold;

    // start the burst with its taps and code
    @(negedge clk);
    tsc = vectors[base][2:0];
    for (int j = 0; j < 8; j++) begin
      g_taps[48 * j +: 48] = vectors[base + 1 + j][47:0];
    end
    start = 1'b1;
    feeding = 1'b1;
    first = cycle;
    @(negedge clk);
    start = 1'b0;

    while (!done && cycle - first < TIMEOUT) begin
      @(negedge clk);
    end
    cycles = cycle - first;
    feeding = 1'b0;
    if (!done) begin
      $display("ERROR: burst %0d timed out", n);
      errors = errors + 1;
      return;
    end

    // compare the written words with the model
    if (done_dec_base != cur_dec_base || done_md_base != cur_md_base) begin
      $display("ERROR: burst %0d done with bases %0d, %0d, expected %0d, %0d", n, done_dec_base, done_md_base, cur_dec_base, cur_md_base);
      errors = errors + 1;
    end
    if (dec_writes != 148 || md_writes != 232 || sample_index != 148) begin
      $display("ERROR: burst %0d wrote %0d decision and %0d metric words from %0d samples", n, dec_writes, md_writes, sample_index);
      errors = errors + 1;
    end
    @(negedge clk);
    for (int k = 0; k < 148; k++) begin
      expect_word = vectors[base + 157 + k];
      if (dec_mem[8'(cur_dec_base + k)] != expect_word[31:0]) begin
        $display("ERROR: burst %0d step %0d decision %08h, expected %08h", n, k, dec_mem[8'(cur_dec_base + k)], expect_word[31:0]);
        errors = errors + 1;
      end
    end
    for (int i = 0; i < 232; i++) begin
      expect_word = vectors[base + 305 + i];
      if (md_mem[8'(cur_md_base + i)] != expect_word) begin
        $display("ERROR: burst %0d metric word %0d is %016h, expected %016h", n, i, md_mem[8'(cur_md_base + i)], expect_word);
        errors = errors + 1;
      end
    end
    if (busy) begin
      $display("ERROR: burst %0d still busy after done", n);
      errors = errors + 1;
    end

    cur_dec_base = 8'(cur_dec_base + 148);
    cur_md_base = 8'(cur_md_base + 232);
    has_prev = 1'b1;
  endtask

  task automatic reset_block();
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    cur_dec_base = 8'd0;
    cur_md_base = 8'd0;
    has_prev = 1'b0;
    @(negedge clk);
  endtask

  string path;
  int cycles;
  int fastest;
  int slowest;
  int hold;

  initial begin
    seed_state = 32'h1234_5678;
    errors = 0;
    cycle = 0;
    start = 1'b0;
    tsc = 3'd0;
    g_taps = '0;
    w_valid = 1'b0;
    w_data = '0;
    feeding = 1'b0;
    burst_index = 0;
    sample_index = 0;
    gap_percent = 0;
    stall_hold = 0;
    prev_busy = 1'b0;
    dec_writes = 0;
    md_writes = 0;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/trellis/trellis_vectors.hex";
    end
    if (!$value$plusargs("bursts=%d", bursts)) begin
      bursts = 28;
    end
    $readmemh(path, vectors, 0, bursts * WORDS_PER_BURST - 1);
    $display("eq_trellis_tb: LANES=%0d, %0d bursts from %s", LANES, bursts, path);
    reset_block();

    // run every burst with the samples ready and no stall
    fastest = TIMEOUT;
    slowest = 0;
    for (int n = 0; n < bursts; n++) begin
      stall_hold = 0;
      run_burst(n, 0, 0, cycles);
      fastest = cycles < fastest ? cycles : fastest;
      slowest = cycles > slowest ? cycles : slowest;
    end
    $display("back to back: %0d bursts, %0d to %0d cycles from start to done, %0d errors so far", bursts, fastest, slowest, errors);

    // run them again with gaps in the samples and a busy traceback
    for (int n = 0; n < bursts; n++) begin
      hold = next_random() % 1200;
      run_burst(n, 40, hold, cycles);
      $display("burst %0d: %0d%% sample gaps, previous burst busy for %0d cycles, %0d cycles, %0d errors so far", n, 40, hold, cycles, errors);
    end

    // cut a burst off with the reset, then run one from the new bases
    burst_index = 0;
    sample_index = 0;
    gap_percent = 0;
    dec_writes = 0;
    md_writes = 0;
    @(negedge clk);
    g_taps = '0;
    start = 1'b1;
    feeding = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (700) @(negedge clk);
    feeding = 1'b0;
    w_valid = 1'b0;
    reset_block();
    if (busy || dec_we || md_we || done) begin
      $display("ERROR: trellis active after reset");
      errors = errors + 1;
    end
    for (int n = 0; n < 2; n++) begin
      run_burst(n, 10, 300, cycles);
    end
    $display("reset mid-burst: 2 bursts after reset, %0d errors so far", errors);

    if (errors == 0) begin
      $display("PASS eq_trellis_tb");
    end else begin
      $display("FAIL eq_trellis_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
