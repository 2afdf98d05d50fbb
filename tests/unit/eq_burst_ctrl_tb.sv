// Burst control bench

module eq_burst_ctrl_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [1:0]   half_full = '0;
  logic [7:0]   half_tag0 = '0;
  logic [7:0]   half_tag1 = '0;
  logic [287:0] half_taps0 = {6{48'h0000_0000_0A0A}};
  logic [287:0] half_taps1 = {6{48'h0000_0000_0B0B}};
  logic [1:0]   half_release;
  logic         filling = 1'b0;
  logic [4:0]   slot_valid = 5'b00010;
  logic         fit_start;
  logic [1:0]   fit_mode;
  logic [2:0]   fit_slot;
  logic [2:0]   fit_tsc;
  logic         fit_half;
  logic [287:0] fit_taps;
  logic         fit_release = 1'b0;
  logic         fit_g_valid = 1'b0;
  logic         fit_busy = 1'b0;
  logic         trellis_start;
  logic [2:0]   trellis_tsc;
  logic         trellis_busy = 1'b0;
  logic         trellis_done = 1'b0;
  logic [7:0]   trellis_dec_base = '0;
  logic [7:0]   trellis_md_base = '0;
  logic         prev_busy;
  logic         sova_start;
  logic [7:0]   sova_dec_base;
  logic [7:0]   sova_md_base;
  logic [2:0]   sova_slot;
  logic         sova_busy = 1'b0;
  logic [1:0]   region_free = 2'b11;
  logic [7:0]   status;
  logic         ev_reuse_miss;
  int           errors = 0;
  int           cycle = 0;
  int           sova_cycles = 40;
  int           fits = 0;
  int           trellises = 0;
  int           sovas = 0;
  int           misses = 0;
  int           fit_start_cycle [$];
  int           trellis_done_cycle [$];
  int           sova_start_cycle [$];
  logic [2:0]   trellis_tsc_seen [$];
  logic [2:0]   sova_slot_seen [$];
  logic [7:0]   sova_base_seen [$];
  logic [1:0]   fit_mode_seen [$];
  logic         fit_half_seen [$];
  logic [1:0]   release_seen [$];

  eq_burst_ctrl dut (.*);

  always #3.75 clk = ~clk;

  // Record what the control does
  always @(posedge clk) begin
    cycle <= cycle + 1;
    misses += int'(ev_reuse_miss);
    if (half_release != 2'b00) release_seen.push_back(half_release);
    if (fit_start) begin
      fit_start_cycle.push_back(cycle);
      fit_mode_seen.push_back(fit_mode);
      fit_half_seen.push_back(fit_half);
      if (fit_taps !== (fit_half ? half_taps1 : half_taps0)) begin
        $display("ERROR taps of the wrong half");
        errors++;
      end
    end
    if (trellis_start) trellis_tsc_seen.push_back(trellis_tsc);
    if (trellis_done) trellis_done_cycle.push_back(cycle);
    if (sova_start) begin
      sova_start_cycle.push_back(cycle);
      sova_slot_seen.push_back(sova_slot);
      sova_base_seen.push_back(sova_dec_base);
    end
  end

  // Model the fit: release after 20 cycles, taps after 30, busy for 60
  always @(posedge clk) begin
    if (fit_start) begin
      fork
        begin
          fits++;
          fit_busy <= 1'b1;
          fit_g_valid <= 1'b0;
          repeat (20) @(posedge clk);
          fit_release <= 1'b1;
          @(posedge clk);
          fit_release <= 1'b0;
          repeat (9) @(posedge clk);
          fit_g_valid <= 1'b1;
          repeat (30) @(posedge clk);
          fit_busy <= 1'b0;
        end
      join_none
    end
  end

  // Model the trellis: done 50 cycles after its start
  always @(posedge clk) begin
    if (trellis_start) begin
      fork
        begin
          trellises++;
          trellis_busy <= 1'b1;
          repeat (50) @(posedge clk);
          trellis_busy <= 1'b0;
          trellis_done <= 1'b1;
          trellis_dec_base <= 8'(148 * trellises);
          @(posedge clk);
          trellis_done <= 1'b0;
        end
      join_none
    end
  end

  // Model the traceback: busy for a programmable time
  always @(posedge clk) begin
    if (sova_start) begin
      fork
        begin
          sovas++;
          if (sova_busy) begin
            $display("ERROR traceback started while busy");
            errors++;
          end
          sova_busy <= 1'b1;
          repeat (sova_cycles) @(posedge clk);
          sova_busy <= 1'b0;
        end
      join_none
    end
  end

  // Check prev_busy whenever the trellis runs beside a traceback
  always @(negedge clk) begin
    if (trellis_busy & sova_busy & ~prev_busy) begin
      $display("ERROR prev_busy low while the traceback runs");
      errors++;
    end
  end

  function automatic logic [7:0] tag(input int mode, input int tsc, input int slot);
    return {2'(mode), 3'(tsc), 3'(slot)};
  endfunction

  // Let the input side mark a half full and clear it on release
  task automatic fill(input int half, input logic [7:0] value);
    if (half == 0) half_tag0 = value;
    else half_tag1 = value;
    half_full[half] = 1'b1;
  endtask

  always @(negedge clk) begin
    if (half_release[0]) half_full[0] = 1'b0;
    if (half_release[1]) half_full[1] = 1'b0;
  end

  task automatic wait_idle();
    int timeout = 0;
    while ((status[0] || half_full != 0) && timeout < 5000) begin
      @(negedge clk);
      timeout++;
    end
    repeat (5) @(negedge clk);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Take halves in fill order only
    fill(1, tag(0, 3, 2));
    repeat (20) @(negedge clk);
    if (fits != 0) begin
      $display("ERROR fit started on half 1 before half 0");
      errors++;
    end
    fill(0, tag(1, 5, 1));
    wait_idle();
    if (fits != 2 || fit_half_seen[0] !== 1'b0 || fit_half_seen[1] !== 1'b1) begin
      $display("ERROR halves out of order");
      errors++;
    end
    if (release_seen.size() != 2 || release_seen[0] !== 2'b01 || release_seen[1] !== 2'b10) begin
      $display("ERROR half_release order");
      errors++;
    end
    if (trellis_tsc_seen[0] !== 3'd5 || trellis_tsc_seen[1] !== 3'd3) begin
      $display("ERROR trellis tsc %0d %0d", trellis_tsc_seen[0], trellis_tsc_seen[1]);
      errors++;
    end
    if (fit_start_cycle[1] <= trellis_done_cycle[0]) begin
      $display("ERROR second fit started before the first trellis finished");
      errors++;
    end
    $display("ok halves in fill order, one fit after the trellis before it");

    // Resolve the mode of each burst
    if (fit_mode_seen[0] !== 2'd1 || misses != 0) begin
      $display("ERROR reuse of a valid slot: mode %0d, %0d misses", fit_mode_seen[0], misses);
      errors++;
    end
    fill(0, tag(1, 0, 3));
    wait_idle();
    fill(1, tag(2, 0, 4));
    wait_idle();
    if (fit_mode_seen[2] !== 2'd0 || misses != 1 || fit_mode_seen[3] !== 2'd2) begin
      $display("ERROR reuse miss: modes %0d %0d, %0d misses", fit_mode_seen[2], fit_mode_seen[3], misses);
      errors++;
    end
    $display("ok reuse of an invalid slot runs as fit and raises REUSE_MISS");

    // Hold a finished trellis while the traceback is busy
    sova_cycles = 400;
    fill(0, tag(0, 1, 0));
    fill(1, tag(0, 2, 3));
    repeat (160) @(negedge clk);
    fill(0, tag(0, 4, 4));
    wait_idle();
    if (sovas != 7) begin
      $display("ERROR %0d tracebacks, expected 7", sovas);
      errors++;
    end
    for (int burst = 5; burst < 7; burst++) begin
      if (sova_start_cycle[burst] < sova_start_cycle[burst - 1] + 400) begin
        $display("ERROR traceback %0d started before the one before it ended", burst);
        errors++;
      end
    end
    if (fit_start_cycle[6] < sova_start_cycle[5]) begin
      $display("ERROR fit started while a finished trellis waited");
      errors++;
    end
    if (sova_slot_seen[4] !== 3'd0 || sova_slot_seen[5] !== 3'd3 || sova_slot_seen[6] !== 3'd4) begin
      $display("ERROR traceback slots %0d %0d %0d", sova_slot_seen[4], sova_slot_seen[5], sova_slot_seen[6]);
      errors++;
    end
    if (sova_base_seen[5] !== 8'(148 * 6)) begin
      $display("ERROR traceback base %0d", sova_base_seen[5]);
      errors++;
    end
    $display("ok a finished trellis waits for the traceback and keeps its tag");

    if (status !== 8'h00) begin
      $display("ERROR status %h when idle", status);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS eq_burst_ctrl_tb");
    end else begin
      $display("FAIL eq_burst_ctrl_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
