// Stream input bench

module eq_sample_in_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         enable = 1'b1;
  logic         tap_valid = 1'b0;
  logic         tap_ready;
  logic [47:0]  tap_data = '0;
  logic         tap_last = 1'b0;
  logic         smp_valid = 1'b0;
  logic         smp_ready;
  logic [47:0]  smp_data = '0;
  logic         smp_last = 1'b0;
  logic         fill_half;
  logic         fill_free;
  logic         taps_done;
  logic         taps_active;
  logic [7:0]   half_tag0;
  logic [7:0]   half_tag1;
  logic [287:0] half_taps0;
  logic [287:0] half_taps1;
  logic [1:0]   half_full;
  logic [1:0]   half_release = '0;
  logic         buf_wr_en;
  logic         buf_wr_half;
  logic [7:0]   buf_wr_addr;
  logic [47:0]  buf_wr_data;
  logic         ev_len_err;
  logic         ev_desc_err;
  logic         ev_tap_err;
  logic         ev_orphan;
  logic         ev_drop;
  logic         filling;
  logic         busy;
  int           errors = 0;

  // Event and traffic counters
  int len_errs = 0;
  int desc_errs = 0;
  int tap_errs = 0;
  int orphans = 0;
  int drops = 0;
  int writes [2] = '{0, 0};
  int samples_taken = 0;
  int taps_taken = 0;
  logic [47:0] buffer [2][256];

  eq_tap_in u_tap_in (
    .clk         (clk),
    .hold_clk    (clk),
    .rst_n       (rst_n),
    .enable      (enable),
    .tap_valid   (tap_valid),
    .tap_ready   (tap_ready),
    .tap_data    (tap_data),
    .tap_last    (tap_last),
    .fill_half   (fill_half),
    .fill_free   (fill_free),
    .taps_done   (taps_done),
    .taps_active (taps_active),
    .half_tag0   (half_tag0),
    .half_tag1   (half_tag1),
    .half_taps0  (half_taps0),
    .half_taps1  (half_taps1),
    .ev_desc_err (ev_desc_err),
    .ev_tap_err  (ev_tap_err),
    .busy        (busy)
  );

  eq_sample_in u_sample_in (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (enable),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_data     (smp_data),
    .smp_last     (smp_last),
    .taps_done    (taps_done),
    .taps_active  (taps_active),
    .fill_half    (fill_half),
    .fill_free    (fill_free),
    .half_full    (half_full),
    .half_release (half_release),
    .buf_wr_en    (buf_wr_en),
    .buf_wr_half  (buf_wr_half),
    .buf_wr_addr  (buf_wr_addr),
    .buf_wr_data  (buf_wr_data),
    .ev_len_err   (ev_len_err),
    .ev_orphan    (ev_orphan),
    .ev_drop      (ev_drop),
    .filling      (filling)
  );

  always #3.75 clk = ~clk;

  always @(posedge clk) begin
    len_errs += int'(ev_len_err);
    desc_errs += int'(ev_desc_err);
    tap_errs += int'(ev_tap_err);
    orphans += int'(ev_orphan);
    drops += int'(ev_drop);
    samples_taken += int'(smp_valid & smp_ready);
    taps_taken += int'(tap_valid & tap_ready);
    if (buf_wr_en) begin
      writes[buf_wr_half]++;
      buffer[buf_wr_half][buf_wr_addr] = buf_wr_data;
    end
  end

  function automatic logic [47:0] sample(input int burst, input int beat);
    return {16'(burst), 8'hC3, 8'(beat), 16'(beat * 37 + burst)};
  endfunction

  function automatic logic [47:0] tap(input int set, input int index);
    return {8'(set), 8'(index), 32'hFACE_0000 | 32'(set * 16 + index)};
  endfunction

  function automatic logic [47:0] descriptor(input int slot, input int tsc, input int mode);
    return {40'hDEAD_BEEF_00, 2'(mode), 3'(tsc), 3'(slot)};
  endfunction

  // Send one beat on a stream and return after it was taken
  task automatic tap_beat(input logic [47:0] data, input logic last);
    tap_valid = 1'b1;
    tap_data = data;
    tap_last = last;
    while (!tap_ready) @(negedge clk);
    @(negedge clk);
    tap_valid = 1'b0;
    tap_last = 1'b0;
  endtask

  task automatic smp_beat(input logic [47:0] data, input logic last);
    smp_valid = 1'b1;
    smp_data = data;
    smp_last = last;
    while (!smp_ready) @(negedge clk);
    @(negedge clk);
    smp_valid = 1'b0;
    smp_last = 1'b0;
  endtask

  // Send a tap set of the given length, tap_last on beat last_at (-1 for none)
  task automatic send_taps(input int set, input logic [47:0] first, input int length, input int last_at);
    tap_beat(first, last_at == 0);
    for (int beat = 1; beat < length; beat++) begin
      tap_beat(tap(set, beat - 1), last_at == beat);
    end
  endtask

  task automatic send_good_taps(input int set, input int slot, input int tsc, input int mode);
    send_taps(set, descriptor(slot, tsc, mode), 7, 6);
  endtask

  // Send a burst of the given length, smp_last on beat last_at
  task automatic send_burst(input int burst, input int length, input int last_at);
    for (int beat = 0; beat < length; beat++) begin
      smp_beat(sample(burst, beat), beat == last_at);
    end
  endtask

  task automatic expect_counts(input string what, input int len, input int desc, input int tap_err, input int orphan, input int drop);
    repeat (2) @(negedge clk);
    if (len_errs != len || desc_errs != desc || tap_errs != tap_err || orphans != orphan || drops != drop) begin
      $display("ERROR %s: LEN %0d DESC %0d TAP %0d ORPHAN %0d DROP %0d, expected %0d %0d %0d %0d %0d",
               what, len_errs, desc_errs, tap_errs, orphans, drops, len, desc, tap_err, orphan, drop);
      errors++;
    end
  endtask

  task automatic check_burst(input string what, input int half, input int burst, input int set, input int slot, input int tsc, input int mode);
    logic [7:0]   tag;
    logic [287:0] taps;
    tag = half == 1 ? half_tag1 : half_tag0;
    taps = half == 1 ? half_taps1 : half_taps0;
    if (!half_full[half]) begin
      $display("ERROR %s: half %0d not full", what, half);
      errors++;
    end
    if (tag !== {2'(mode), 3'(tsc), 3'(slot)}) begin
      $display("ERROR %s: tag %h", what, tag);
      errors++;
    end
    for (int index = 0; index < 6; index++) begin
      if (taps[48*index +: 48] !== tap(set, index)) begin
        $display("ERROR %s: tap h%0d %h", what, index, taps[48*index +: 48]);
        errors++;
      end
    end
    for (int beat = 0; beat < 148; beat++) begin
      if (buffer[half][beat] !== sample(burst, beat)) begin
        $display("ERROR %s: buffer word %0d %h", what, beat, buffer[half][beat]);
        errors++;
        break;
      end
    end
  endtask

  task automatic release_half(input int half);
    half_release = 2'(1 << half);
    @(negedge clk);
    half_release = '0;
  endtask

  task automatic clear_buffer();
    for (int half = 0; half < 2; half++) begin
      for (int word = 0; word < 256; word++) begin
        buffer[half][word] = 'x;
      end
    end
  endtask

  initial begin
    int writes_before;

    // Keep both ports closed in reset and open them after it
    repeat (4) @(negedge clk);
    if (tap_ready !== 1'b0 || smp_ready !== 1'b0) begin
      $display("ERROR ready high in reset");
      errors++;
    end
    rst_n = 1'b1;
    @(negedge clk);
    @(negedge clk);
    if (tap_ready !== 1'b1 || smp_ready !== 1'b1) begin
      $display("ERROR ports not open after reset");
      errors++;
    end
    $display("ok ready low in reset");

    // Fill both halves
    clear_buffer();
    send_good_taps(1, 1, 2, 0);
    send_burst(1, 148, 147);
    send_good_taps(2, 4, 7, 2);
    send_burst(2, 148, 147);
    @(negedge clk);
    check_burst("burst 1", 0, 1, 1, 1, 2, 0);
    check_burst("burst 2", 1, 2, 2, 4, 7, 2);
    if (writes[0] != 148 || writes[1] != 148) begin
      $display("ERROR buffer writes %0d %0d", writes[0], writes[1]);
      errors++;
    end
    expect_counts("two good bursts", 0, 0, 0, 0, 0);
    $display("ok two bursts in both halves");

    // Offer the next tap set and burst together while both halves are full
    fork
      begin
        send_good_taps(3, 2, 5, 1);
      end
      begin
        send_burst(3, 148, 147);
      end
      begin
        repeat (30) @(negedge clk);
        if (taps_taken != 14 || samples_taken != 296) begin
          $display("ERROR beats taken while both halves were full");
          errors++;
        end
        release_half(0);
      end
    join
    @(negedge clk);
    check_burst("burst 3", 0, 3, 3, 2, 5, 1);
    expect_counts("burst after a full block", 0, 0, 0, 0, 0);
    $display("ok streams wait for a free half and pair in order");

    // Drop a short burst with its taps, then an orphan
    release_half(1);
    release_half(0);
    send_good_taps(4, 0, 0, 0);
    send_burst(4, 101, 100);
    expect_counts("short burst", 1, 0, 0, 0, 1);
    send_burst(5, 148, 147);
    expect_counts("orphan after a short burst", 1, 0, 0, 1, 2);
    if (half_full !== 2'b00) begin
      $display("ERROR half full after drops: %b", half_full);
      errors++;
    end
    $display("ok smp_last early drops the burst and its taps");

    // Drop a long burst through the next smp_last
    samples_taken = 0;
    writes_before = writes[0] + writes[1];
    send_good_taps(6, 3, 1, 0);
    send_burst(6, 153, 152);
    expect_counts("long burst", 2, 0, 0, 1, 3);
    if (samples_taken != 153 || writes[0] + writes[1] - writes_before != 148) begin
      $display("ERROR long burst: %0d beats taken, %0d written", samples_taken, writes[0] + writes[1] - writes_before);
      errors++;
    end
    clear_buffer();
    send_good_taps(7, 3, 1, 0);
    send_burst(7, 148, 147);
    @(negedge clk);
    check_burst("burst after a long one", fill_half ? 0 : 1, 7, 7, 3, 1, 0);
    expect_counts("good burst after a long one", 2, 0, 0, 1, 3);
    $display("ok missing smp_last drops through the next smp_last");

    // Reject bad descriptors
    release_half(0);
    release_half(1);
    send_taps(8, descriptor(5, 0, 0), 7, 6);
    expect_counts("slot 5", 2, 1, 0, 1, 3);
    send_burst(8, 148, 147);
    expect_counts("burst after slot 5", 2, 1, 0, 2, 4);
    send_taps(9, descriptor(2, 0, 3), 7, 6);
    send_burst(9, 148, 147);
    expect_counts("mode 3", 2, 2, 0, 3, 5);
    $display("ok bad descriptors drop the tap set");

    // Reject tap sets of the wrong length
    send_taps(10, descriptor(1, 1, 0), 4, 3);
    expect_counts("short tap set", 2, 2, 1, 3, 5);
    send_taps(11, tap(11, 9), 6, 5);
    expect_counts("tap set without descriptor", 2, 2, 2, 3, 5);
    taps_taken = 0;
    send_taps(12, descriptor(1, 1, 0), 9, 8);
    expect_counts("long tap set", 2, 2, 3, 3, 5);
    if (taps_taken != 9) begin
      $display("ERROR long tap set: %0d beats taken", taps_taken);
      errors++;
    end
    send_burst(12, 148, 147);
    expect_counts("burst after bad tap sets", 2, 2, 3, 4, 6);
    clear_buffer();
    send_good_taps(13, 0, 6, 1);
    send_burst(13, 148, 147);
    @(negedge clk);
    check_burst("burst after tap errors", fill_half ? 0 : 1, 13, 13, 0, 6, 1);
    expect_counts("good burst after tap errors", 2, 2, 3, 4, 6);
    $display("ok tap_last errors drop the tap set");

    // Close both ports while CTRL.ENABLE is low
    release_half(0);
    release_half(1);
    enable = 1'b0;
    @(negedge clk);
    if (tap_ready !== 1'b0 || smp_ready !== 1'b0) begin
      $display("ERROR ready high with enable low");
      errors++;
    end
    fork
      begin
        send_good_taps(14, 2, 2, 0);
        send_burst(14, 148, 147);
      end
      begin
        repeat (20) @(negedge clk);
        @(posedge clk);
        #1 enable = 1'b1;
      end
    join
    expect_counts("burst after enable", 2, 2, 3, 4, 6);
    if (half_full == 2'b00) begin
      $display("ERROR burst not kept after enable");
      errors++;
    end
    $display("ok enable low closes both ports");

    if (errors == 0) begin
      $display("PASS eq_sample_in_tb");
    end else begin
      $display("FAIL eq_sample_in_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
