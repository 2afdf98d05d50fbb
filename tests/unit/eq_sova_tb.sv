// Traceback unit testbench

`timescale 1ns / 1ps

module eq_sova_tb;

  localparam int BURSTS = 24;
  localparam int TIMEOUT = 4000;

  logic        clk;
  logic        rst_n;
  logic        start;
  logic [7:0]  dec_base;
  logic [7:0]  md_base;
  logic [2:0]  slot;
  logic        dec_re;
  logic [7:0]  dec_raddr;
  logic [31:0] dec_rdata;
  logic        md_re;
  logic [7:0]  md_raddr;
  logic        md_grant;
  logic [63:0] md_rdata;
  logic        soft_we;
  logic [7:0]  soft_waddr;
  logic [31:0] soft_wdata;
  logic [1:0]  region_free;
  logic        region_done;
  logic        region_id;
  logic [2:0]  region_slot;
  logic        busy;

  eq_sova dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .dec_base    (dec_base),
    .md_base     (md_base),
    .slot        (slot),
    .dec_re      (dec_re),
    .dec_raddr   (dec_raddr),
    .dec_rdata   (dec_rdata),
    .md_re       (md_re),
    .md_raddr    (md_raddr),
    .md_grant    (md_grant),
    .md_rdata    (md_rdata),
    .soft_we     (soft_we),
    .soft_waddr  (soft_waddr),
    .soft_wdata  (soft_wdata),
    .region_free (region_free),
    .region_done (region_done),
    .region_id   (region_id),
    .region_slot (region_slot),
    .busy        (busy)
  );

  initial clk = 1'b0;
  always #3.75 clk = ~clk;

  // deterministic random numbers, identical in every simulator
  logic [31:0] seed_state;

  function automatic logic [31:0] next_random();
    logic [31:0] x;
    x = seed_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    seed_state = x;
    return x;
  endfunction

  function automatic int pick(input int range);
    logic [31:0] r;
    r = next_random();
    return int'(r % range);
  endfunction

  // symbol bit map, d(3i) in bit 0
  function automatic logic [2:0] symbol_bits(input int symbol);
    case (symbol)
      0:       return 3'b111;
      1:       return 3'b110;
      2:       return 3'b010;
      3:       return 3'b000;
      4:       return 3'b100;
      5:       return 3'b101;
      6:       return 3'b001;
      default: return 3'b011;
    endcase
  endfunction

  function automatic bit is_known(input int k);
    return (k <= 2) || (k >= 61 && k <= 86) || (k >= 145);
  endfunction

  function automatic bit is_comparing(input int k);
    return (k >= 4 && k <= 61) || (k >= 88 && k <= 145);
  endfunction

  function automatic int field_index(input int k);
    return (k <= 61) ? k - 4 : k - 30;
  endfunction

  // memories behind the ports
  logic [31:0] dec_mem  [256];
  logic [63:0] md_mem   [256];
  logic [31:0] soft_mem [256];

  // decision memory port B, read latency 3
  logic        dec_req;
  logic [7:0]  dec_req_addr;
  logic        dec_macro_valid;
  logic [31:0] dec_macro_q;

  always @(posedge clk) begin
    dec_req <= dec_re;
    dec_req_addr <= dec_raddr;
    dec_macro_valid <= dec_req;
    if (dec_req) begin
      dec_macro_q <= dec_mem[dec_req_addr];
    end
    if (dec_macro_valid) begin
      dec_rdata <= dec_macro_q;
    end
  end

  // metric memory, read latency 3 from a granted request
  logic        md_req;
  logic [7:0]  md_req_addr;
  logic        md_macro_valid;
  logic [63:0] md_macro_q;

  always @(posedge clk) begin
    md_req <= md_re & md_grant;
    md_req_addr <= md_raddr;
    md_macro_valid <= md_req;
    if (md_req) begin
      md_macro_q <= md_mem[md_req_addr];
    end
    if (md_macro_valid) begin
      md_rdata <= md_macro_q;
    end
  end

  // grant pattern of the trellis writes
  int grant_mode;
  int cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    case (grant_mode)
      0:       md_grant <= 1'b1;
      1:       md_grant <= (pick(4) != 0);
      2:       md_grant <= (pick(4) == 0);
      default: md_grant <= (cycle % 16 != 3) && (cycle % 16 != 11);
    endcase
  end

  // soft output model, drains a region after a random wait
  logic [1:0] region_full;
  int         drain_wait [2];
  int         drain_limit;

  assign region_free = ~region_full;

  always @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (region_full[r] && drain_wait[r] > 0) begin
        drain_wait[r] <= drain_wait[r] - 1;
      end else if (region_full[r]) begin
        region_full[r] <= 1'b0;
      end
    end
    if (rst_n && region_done) begin
      region_full[region_id] <= 1'b1;
      drain_wait[region_id] <= (drain_limit > 0) ? pick(drain_limit) : 0;
    end
    if (!rst_n) begin
      region_full <= 2'b00;
    end
  end

  // bursts from the reference model, 148 decision, 232 metric and 116 soft words each
  localparam int VECTOR_WORDS = 496;
  localparam int VECTOR_LIMIT = 64;

  logic [63:0] vectors [VECTOR_WORDS * VECTOR_LIMIT];
  int          vector_bursts;
  int          vector_burst;

  // burst under test
  logic [31:0] expect_word [116];
  logic [2:0]  expect_slot;
  logic        expect_region;
  int          writes;
  int          errors;
  int          dec_reads;
  int          md_reads;
  bit          burst_open;
  int          launch_cycle;
  int          done_cycle;
  bit          done_seen;
  logic        done_region;
  int          burst_dec_base;
  int          burst_md_base;
  int          first_read_cycle;
  int          denied;

  // check every port access
  always @(posedge clk) begin
    if (rst_n && dec_re) begin
      int offset;
      offset = (int'(dec_raddr) - burst_dec_base) & 255;
      if (dec_reads == 0) begin
        first_read_cycle = cycle;
      end
      dec_reads++;
      if (offset < 4 || offset > 147) begin
        $display("ERROR: decision read at %0d, step %0d", dec_raddr, offset);
        errors++;
      end
    end
    if (rst_n && md_re && md_grant) begin
      int offset;
      offset = (int'(md_raddr) - burst_md_base) & 255;
      md_reads++;
      if (offset > 231) begin
        $display("ERROR: metric read at %0d outside the burst", md_raddr);
        errors++;
      end
    end
    if (rst_n && md_re && !md_grant) begin
      denied++;
    end
    if (rst_n && soft_we) begin
      int index;
      index = int'(soft_waddr[6:0]);
      soft_mem[soft_waddr] = soft_wdata;
      writes++;
      if (!burst_open || done_seen) begin
        $display("ERROR: soft write outside a burst at %0d", soft_waddr);
        errors++;
      end
      if (soft_waddr[7] != expect_region || index > 115) begin
        $display("ERROR: soft write at %0d, region %0d expected", soft_waddr, expect_region);
        errors++;
      end
      if (region_full[soft_waddr[7]]) begin
        $display("ERROR: soft write at %0d into a region not yet drained", soft_waddr);
        errors++;
      end
    end
    if (rst_n && region_done) begin
      done_seen = 1'b1;
      done_cycle = cycle;
      done_region = region_id;
    end
  end

  // fill both memories with a random burst that the trellis could have written
  task automatic make_burst(input int d_base, input int m_base);
    int known [148];
    int pointer [8];
    int field [8];
    int sources;
    int only_source;
    for (int k = 0; k < 148; k++) begin
      known[k] = 0;
      if (k >= 61 && k <= 86) begin
        known[k] = (pick(2) == 0) ? 0 : 4;
      end
    end
    for (int k = 0; k < 148; k++) begin
      logic [31:0] word;
      logic [63:0] low;
      logic [63:0] high;
      sources = (k == 0 || is_known(k - 1)) ? 1 : 8;
      only_source = (k == 0) ? 0 : known[k - 1];
      word = 32'd0;
      for (int b = 0; b < 8; b++) begin
        pointer[b] = -1;
        if (!is_known(k) || b == known[k]) begin
          pointer[b] = (sources == 1) ? only_source : pick(8);
          word[3*b +: 3] = pointer[b][2:0];
        end
      end
      dec_mem[(d_base + k) & 255] = word;
      if (is_comparing(k)) begin
        int j;
        j = field_index(k);
        for (int b = 0; b < 8; b++) begin
          field[b] = 0;
          if (pointer[b] >= 0) begin
            int competitor;
            int dc;
            int agreeing;
            int q_lo;
            int q_hi;
            logic [2:0] differ;
            competitor = (pointer[b] + 1 + pick(7)) % 8;
            dc = (pick(2) == 0) ? pick(8) : pick(32);
            differ = symbol_bits(competitor) ^ symbol_bits(pointer[b]);
            agreeing = 3 - $countones(differ);
            q_lo = (agreeing >= 1) ? pick(16) : 15;
            q_hi = (agreeing >= 2) ? pick(16) : 15;
            field[b] = (competitor << 13) | (dc << 8) | (q_lo << 4) | q_hi;
          end
        end
        low = 64'd0;
        high = 64'd0;
        for (int b = 0; b < 4; b++) begin
          low[16*b +: 16] = field[b][15:0];
          high[16*b +: 16] = field[b + 4][15:0];
        end
        md_mem[(m_base + 2*j) & 255] = low;
        md_mem[(m_base + 2*j + 1) & 255] = high;
      end
    end
  endtask

  // copy one model burst into both memories
  task automatic load_burst(input int d_base, input int m_base, input int burst);
    int first;
    first = burst * VECTOR_WORDS;
    for (int k = 0; k < 148; k++) begin
      dec_mem[(d_base + k) & 255] = vectors[first + k][31:0];
    end
    for (int i = 0; i < 232; i++) begin
      md_mem[(m_base + i) & 255] = vectors[first + 148 + i];
    end
  endtask

  // check the bench reference against the model
  task automatic check_reference(input int burst);
    int first;
    first = burst * VECTOR_WORDS + 380;
    for (int i = 0; i < 116; i++) begin
      if (vectors[first + i][31:0] !== expect_word[i]) begin
        $display("ERROR: model burst %0d word %0d is %08h in the model, %08h in the bench reference", burst, i, vectors[first + i][31:0], expect_word[i]);
        errors++;
      end
    end
  endtask

  function automatic int pointer_of(input int d_base, input int k, input int state);
    logic [31:0] word;
    word = dec_mem[(d_base + k) & 255];
    return int'(word[3*state +: 3]);
  endfunction

  // reference traceback, written from the rules of the plan
  task automatic reference(input int d_base, input int m_base, input int region);
    int x [148];
    int reliability [148][3];
    x[147] = 0;
    for (int k = 147; k >= 1; k--) begin
      x[k - 1] = pointer_of(d_base, k, x[k]);
    end
    for (int m = 0; m < 148; m++) begin
      for (int i = 0; i < 3; i++) begin
        reliability[m][i] = 31;
      end
    end
    for (int k = 147; k >= 4; k--) begin
      if (is_comparing(k)) begin
        logic [63:0] word;
        logic [15:0] field;
        int competitor;
        int dc;
        int q [2];
        int rank;
        logic [2:0] differ;
        word = md_mem[(m_base + 2*field_index(k) + x[k] / 4) & 255];
        field = word[16*(x[k] % 4) +: 16];
        competitor = int'(field[15:13]);
        dc = int'(field[12:8]);
        q[0] = 2*int'(field[7:4]) + 1;
        q[1] = 2*int'(field[3:0]) + 1;
        differ = symbol_bits(competitor) ^ symbol_bits(x[k - 1]);
        rank = 0;
        for (int i = 0; i < 3; i++) begin
          if (differ[i]) begin
            reliability[k - 1][i] = (dc < reliability[k - 1][i]) ? dc : reliability[k - 1][i];
          end else begin
            if (rank < 2) begin
              reliability[k - 1][i] = (q[rank] < reliability[k - 1][i]) ? q[rank] : reliability[k - 1][i];
            end
            rank++;
          end
        end
        for (int m = k - 2; m >= k - 8 && m >= 0; m--) begin
          competitor = pointer_of(d_base, m + 1, competitor);
          if (competitor == x[m]) begin
            break;
          end
          differ = symbol_bits(competitor) ^ symbol_bits(x[m]);
          for (int i = 0; i < 3; i++) begin
            if (differ[i] && dc < reliability[m][i]) begin
              reliability[m][i] = dc;
            end
          end
        end
      end
    end
    for (int m = 3; m <= 144; m++) begin
      if (m <= 60 || m >= 87) begin
        int i;
        logic [2:0] hard;
        logic [31:0] word;
        i = (m <= 60) ? m - 3 : m - 29;
        hard = symbol_bits(x[m]);
        word = 32'd0;
        word[20:18] = hard;
        for (int b = 0; b < 3; b++) begin
          word[6*b +: 6] = {hard[b], 5'(reliability[m][b])};
        end
        expect_word[i] = word;
      end
    end
    expect_region = region[0];
  endtask

  // compare a finished region with the reference
  task automatic check_region(input int burst);
    int base;
    int mismatches;
    base = expect_region ? 128 : 0;
    mismatches = 0;
    for (int i = 0; i < 116; i++) begin
      if (soft_mem[base + i] !== expect_word[i]) begin
        if (mismatches < 5) begin
          $display("ERROR: burst %0d word %0d is %08h, expected %08h", burst, i, soft_mem[base + i], expect_word[i]);
        end
        mismatches++;
      end
    end
    if (writes != 116) begin
      $display("ERROR: burst %0d wrote %0d words", burst, writes);
      errors++;
    end
    if (dec_reads != 144 || md_reads != 116) begin
      $display("ERROR: burst %0d took %0d decision and %0d metric reads", burst, dec_reads, md_reads);
      errors++;
    end
    if (region_slot != expect_slot) begin
      $display("ERROR: burst %0d region slot %0d, expected %0d", burst, region_slot, expect_slot);
      errors++;
    end
    errors += mismatches;
  endtask

  // run one burst from start to region_done
  task automatic run_burst(input int burst, input int d_base, input int m_base, input int region, output int cycles, output int lost);
    if (vector_burst >= 0) begin
      load_burst(d_base, m_base, vector_burst);
      reference(d_base, m_base, region);
      check_reference(vector_burst);
    end else begin
      make_burst(d_base, m_base);
      reference(d_base, m_base, region);
    end
    for (int i = 0; i < 256; i++) begin
      if (i[7] == region[0]) begin
        soft_mem[i] = 32'hdead_beef;
      end
    end
    writes = 0;
    dec_reads = 0;
    md_reads = 0;
    denied = 0;
    done_seen = 1'b0;
    expect_slot = 3'(pick(5));
    @(negedge clk);
    start = 1'b1;
    dec_base = 8'(d_base);
    md_base = 8'(m_base);
    slot = expect_slot;
    burst_open = 1'b1;
    burst_dec_base = d_base;
    burst_md_base = m_base;
    launch_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    dec_base = 8'(pick(256));
    md_base = 8'(pick(256));
    slot = 3'(pick(8));
    while (!done_seen) begin
      @(negedge clk);
      if (cycle - launch_cycle > TIMEOUT) begin
        $display("ERROR: burst %0d timed out", burst);
        $finish;
      end
    end
    cycles = done_cycle - first_read_cycle;
    lost = denied;
    if (done_region != region[0]) begin
      $display("ERROR: burst %0d done on region %0d", burst, region_id);
      errors++;
    end
    @(negedge clk);
    if (busy) begin
      $display("ERROR: burst %0d still busy after region_done", burst);
      errors++;
    end
    check_region(burst);
    burst_open = 1'b0;
  endtask

  task automatic apply_reset();
    rst_n = 1'b0;
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
  endtask

  int cycles;
  int d_base;
  int m_base;
  int region;
  int lost;
  int fastest;
  int slowest;
  int net_low;
  int net_high;
  string vector_file;

  initial begin
    seed_state = 32'h1234_5678;
    if ($value$plusargs("seed=%d", seed_state)) begin
      seed_state = seed_state | 32'd1;
    end
    errors = 0;
    vector_bursts = 0;
    vector_burst = -1;
    grant_mode = 0;
    drain_limit = 0;
    cycle = 0;
    burst_open = 1'b0;
    start = 1'b0;
    dec_base = 8'd0;
    md_base = 8'd0;
    slot = 3'd0;
    region_full = 2'b00;
    drain_wait[0] = 0;
    drain_wait[1] = 0;
    for (int i = 0; i < 256; i++) begin
      dec_mem[i] = next_random();
      md_mem[i] = {next_random(), next_random()};
      soft_mem[i] = 32'd0;
    end
    apply_reset();

    // back-to-back bursts under each grant pattern
    d_base = 0;
    m_base = 0;
    region = 0;
    for (int mode = 0; mode < 4; mode++) begin
      grant_mode = mode;
      drain_limit = (mode == 0) ? 0 : 300;
      fastest = TIMEOUT;
      slowest = 0;
      net_low = TIMEOUT;
      net_high = 0;
      for (int n = 0; n < BURSTS; n++) begin
        run_burst(n, d_base, m_base, region, cycles, lost);
        fastest = (cycles < fastest) ? cycles : fastest;
        slowest = (cycles > slowest) ? cycles : slowest;
        net_low = (cycles - lost < net_low) ? cycles - lost : net_low;
        net_high = (cycles - lost > net_high) ? cycles - lost : net_high;
        d_base = (d_base + 148) % 256;
        m_base = (m_base + 232) % 256;
        region = 1 - region;
        repeat (pick(4)) @(negedge clk);
      end
      $display("grant pattern %0d: %0d bursts, %0d to %0d cycles from first read to region_done, %0d to %0d without denied reads, %0d errors so far", mode, BURSTS, fastest, slowest, net_low, net_high, errors);
    end

    // odd and random base addresses
    grant_mode = 1;
    drain_limit = 0;
    for (int n = 0; n < 8; n++) begin
      d_base = pick(256);
      m_base = pick(256);
      run_burst(n, d_base, m_base, region, cycles, lost);
      region = 1 - region;
    end
    $display("random bases: 8 bursts, %0d errors so far", errors);

    // reset in the middle of a burst, then resume from region 0
    make_burst(0, 0);
    burst_dec_base = 0;
    burst_md_base = 0;
    expect_region = 1'b0;
    done_seen = 1'b0;
    burst_open = 1'b1;
    @(negedge clk);
    start = 1'b1;
    dec_base = 8'd0;
    md_base = 8'd0;
    @(negedge clk);
    start = 1'b0;
    repeat (60) @(negedge clk);
    apply_reset();
    if (busy || soft_we || dec_re || md_re) begin
      $display("ERROR: traceback active after reset");
      errors++;
    end
    region = 0;
    for (int n = 0; n < 4; n++) begin
      run_burst(n, d_base, m_base, region, cycles, lost);
      d_base = (d_base + 148) % 256;
      m_base = (m_base + 232) % 256;
      region = 1 - region;
    end
    $display("reset mid-burst: 4 bursts after reset, %0d errors so far", errors);

    // bursts from the reference model, when a vector file is given
    if ($value$plusargs("vectors=%s", vector_file)) begin
      if (!$value$plusargs("vector_bursts=%d", vector_bursts)) begin
        vector_bursts = 1;
      end
      vector_bursts = (vector_bursts > VECTOR_LIMIT) ? VECTOR_LIMIT : vector_bursts;
      $readmemh(vector_file, vectors, 0, vector_bursts * VECTOR_WORDS - 1);
      grant_mode = 3;
      drain_limit = 100;
      for (int n = 0; n < vector_bursts; n++) begin
        vector_burst = n;
        run_burst(n, d_base, m_base, region, cycles, lost);
        d_base = (d_base + 148) % 256;
        m_base = (m_base + 232) % 256;
        region = 1 - region;
      end
      vector_burst = -1;
      $display("model vectors: %0d bursts from %0s, %0d errors so far", vector_bursts, vector_file, errors);
    end else begin
      $display("model vectors: none given (+vectors=FILE +vector_bursts=N)");
    end

    if (errors == 0) begin
      $display("PASS eq_sova_tb");
    end else begin
      $display("FAIL eq_sova_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
