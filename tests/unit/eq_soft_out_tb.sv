// Soft output bench

module eq_soft_out_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        region_done = 1'b0;
  logic        region_id = 1'b0;
  logic [2:0]  region_slot = '0;
  logic [1:0]  region_free;
  logic        soft_re;
  logic [7:0]  soft_raddr;
  logic        soft_grant;
  logic [31:0] soft_rdata;
  logic        soft_valid;
  logic        soft_ready = 1'b0;
  logic [23:0] soft_data;
  logic        soft_last;
  logic        ev_done;
  logic        busy;
  logic        soft_we = 1'b0;
  logic [7:0]  soft_waddr = '0;
  logic [31:0] soft_wdata = '0;
  int          errors = 0;
  int          ready_percent = 100;
  int          beats_seen = 0;
  int          done_seen = 0;
  int          first_beat_cycle = -1;
  int          last_beat_cycle = -1;
  int          cycle = 0;
  logic [23:0] expected [$];
  logic [23:0] held_data;
  logic        held_last;
  logic        holding = 1'b0;

  eq_soft_out dut (.*);

  // Arbitrate the soft memory as the top does
  assign soft_grant = ~soft_we;

  eq_sram_256x32 u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .en      (soft_we | soft_re),
    .we      (soft_we),
    .addr    (soft_we ? soft_waddr : soft_raddr),
    .wdata   (soft_wdata),
    .rdata   (soft_rdata)
  );

  always #3.75 clk = ~clk;

  function automatic logic [20:0] pattern(input int burst, input int index);
    return 21'((burst * 977 + index * 131) ^ (index << 12));
  endfunction

  // Write a region backwards as the traceback does, now and then idle
  task automatic fill_region(input int burst, input logic region, input logic [2:0] slot);
    while (!region_free[region]) @(negedge clk);
    for (int index = 115; index >= 0; index--) begin
      soft_we = 1'b1;
      soft_waddr = {region, 7'(index)};
      soft_wdata = {11'h7FF, pattern(burst, index)};
      @(negedge clk);
      soft_we = 1'b0;
      if ($urandom_range(0, 3) == 0) @(negedge clk);
    end
    for (int index = 0; index < 116; index++) begin
      expected.push_back({slot, pattern(burst, index)});
    end
    region_done = 1'b1;
    region_id = region;
    region_slot = slot;
    @(negedge clk);
    region_done = 1'b0;
  endtask

  // Drive soft_ready and check every beat
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (holding && (soft_data !== held_data || soft_last !== held_last || !soft_valid)) begin
      $display("ERROR output changed while soft_ready was low");
      errors++;
    end
    soft_ready <= $urandom_range(1, 100) <= ready_percent;
  end

  always @(posedge clk) begin
    holding <= soft_valid & ~soft_ready;
    held_data <= soft_data;
    held_last <= soft_last;
    if (ev_done) begin
      done_seen++;
    end
    if (soft_valid & soft_ready) begin
      logic [23:0] want;
      if (expected.size() == 0) begin
        $display("ERROR unexpected beat %h", soft_data);
        errors++;
      end else begin
        want = expected.pop_front();
        if (soft_data !== want) begin
          $display("ERROR beat %0d: got %h, expected %h", beats_seen, soft_data, want);
          errors++;
        end
      end
      if (soft_last !== (beats_seen % 116 == 115)) begin
        $display("ERROR soft_last %b on beat %0d", soft_last, beats_seen);
        errors++;
      end
      if (first_beat_cycle < 0) first_beat_cycle = cycle;
      last_beat_cycle = cycle;
      beats_seen++;
    end
  end

  task automatic wait_drained(input int beats);
    int timeout = 0;
    while (beats_seen < beats && timeout < 20000) begin
      @(negedge clk);
      timeout++;
    end
    repeat (4) @(negedge clk);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    if (soft_valid !== 1'b0) begin
      $display("ERROR soft_valid high in reset");
      errors++;
    end
    rst_n = 1'b1;
    @(negedge clk);
    if (region_free !== 2'b11 || busy !== 1'b0) begin
      $display("ERROR not idle after reset: region_free %b busy %b", region_free, busy);
      errors++;
    end

    // Sustain one beat a cycle with soft_ready high
    fill_region(0, 1'b0, 3'd3);
    first_beat_cycle = -1;
    wait_drained(116);
    if (last_beat_cycle - first_beat_cycle != 115) begin
      $display("ERROR 116 beats took %0d cycles", last_beat_cycle - first_beat_cycle + 1);
      errors++;
    end
    if (region_free !== 2'b11 || done_seen != 1) begin
      $display("ERROR after one burst: region_free %b, ev_done %0d", region_free, done_seen);
      errors++;
    end
    $display("ok one burst at one beat a cycle");

    // Leave regions in completion order, even out of region order
    ready_percent = 0;
    fill_region(1, 1'b1, 3'd4);
    fill_region(2, 1'b0, 3'd1);
    if (region_free !== 2'b00) begin
      $display("ERROR both regions should be held, region_free %b", region_free);
      errors++;
    end
    ready_percent = 100;
    wait_drained(3 * 116);
    $display("ok region 1 leaves before region 0");

    // Hold off the stream at random while the traceback writes
    ready_percent = 40;
    fork
      begin
        for (int burst = 3; burst < 9; burst++) begin
          fill_region(burst, burst[0], 3'(burst % 5));
        end
      end
    join
    wait_drained(9 * 116);
    if (done_seen != 9 || expected.size() != 0) begin
      $display("ERROR ev_done %0d, %0d beats missing", done_seen, expected.size());
      errors++;
    end
    if (busy !== 1'b0) begin
      $display("ERROR busy after draining");
      errors++;
    end
    $display("ok six bursts under back-pressure and write traffic");

    if (errors == 0) begin
      $display("PASS eq_soft_out_tb");
    end else begin
      $display("FAIL eq_soft_out_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
