// Monteria-EQ top-level testbench

`timescale 1ns/1ps

module monteria_eq_tb;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_BURST_COUNT = 12'h014;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h018;
  localparam logic [11:0] ADDR_SLOT_VALID = 12'h01C;
  localparam logic [11:0] ADDR_IRQ_SET = 12'h020;
  localparam logic [11:0] ADDR_STORE = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h4D51_0200;

  // Interrupt bits
  localparam int DONE = 0;
  localparam int LEN_ERR = 1;
  localparam int DESC_ERR = 2;
  localparam int TAP_ERR = 3;
  localparam int ORPHAN = 4;
  localparam int REUSE_MISS = 5;
  localparam logic [5:0] IRQ_ALL = 6'h3F;

  // Descriptor modes
  localparam logic [1:0] MODE_FIT = 2'd0;
  localparam logic [1:0] MODE_REUSE = 2'd1;
  localparam logic [1:0] MODE_BYPASS = 2'd2;

  // Burst sizes
  localparam int BURST_BEATS = 148;
  localparam int SOFT_BEATS = 116;
  localparam int TAP_BEATS = 7;

  // Vector memories
  localparam string CASE_DIR = "tests/cases/";
  localparam int TAP_WORDS = 1024;
  localparam int SAMPLE_WORDS = 8192;
  localparam int SOFT_WORDS = 8192;
  localparam int MAX_SETS = 64;
  localparam int MAX_RECORDS = 1024;

  // Clocks
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_PHASE_NS = 0.7;
  localparam int APB_TIMEOUT_CYCLES = 4000;

  // Stream inputs change this long after a clk edge
  localparam real DRIVE_DELAY_NS = 1.0;

  // Judgement of a transfer
  localparam int CHECK_NONE = 0;
  localparam int CHECK_DONE = 1;
  localparam int CHECK_VALUE = 2;
  localparam int CHECK_ERROR = 3;

  // Figure limit for one burst and for the interval, in clk cycles
  localparam int BURST_LIMIT_CYCLES = 4666;

  // Workload figures that the plan gives at four lanes, in clk cycles
  localparam int PLAN_BURST_CYCLES = 4236;
  localparam int PLAN_INTERVAL_CYCLES = 3796;

  // Soft-ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LONG = 2;
  localparam int READY_LOW = 3;
  localparam int READY_COUNT = 4;

  // Port signals
  logic clk;
  logic rst_n;
  logic smp_valid;
  wire smp_ready;
  logic [47:0] smp_data;
  logic smp_last;
  logic tap_valid;
  wire tap_ready;
  logic [47:0] tap_data;
  logic tap_last;
  wire soft_valid;
  logic soft_ready;
  wire [23:0] soft_data;
  wire soft_last;
  logic pclk;
  logic presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  monteria_eq dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .smp_last(smp_last),
    .tap_valid(tap_valid),
    .tap_ready(tap_ready),
    .tap_data(tap_data),
    .tap_last(tap_last),
    .soft_valid(soft_valid),
    .soft_ready(soft_ready),
    .soft_data(soft_data),
    .soft_last(soft_last),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_list;
  string test_name;
  int seed;
  real period_ns;
  real core_reset_ns;
  real apb_reset_ns;
  real watchdog_ns;

  // Error reporting
  int error_count;
  bit monitors_armed;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL [%0.1f ns] %s", $realtime, message);
  endfunction

  function automatic string pick(input bit condition, input string when_true, input string when_false);
    return condition ? when_true : when_false;
  endfunction

  function automatic void note(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // Clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.5;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // Watchdog
  initial begin
    watchdog_ns = 1.0e6;
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL [%0.1f ns] watchdog: test %s did not finish", $realtime, test_name);
        $finish;
      end
    end
  end

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  // ------------------------------------------------------------------
  // Test vectors
  // ------------------------------------------------------------------

  logic [51:0] tap_mem [0:TAP_WORDS-1];
  logic [51:0] sample_mem [0:SAMPLE_WORDS-1];
  logic [27:0] soft_mem [0:SOFT_WORDS-1];
  logic [31:0] count_mem [0:2];
  logic [31:0] case_regs [0:3];
  logic [63:0] case_store [0:63];

  string case_name;
  string case_schedule;
  int tap_words;
  int sample_words;
  int soft_words;
  int tap_set_total;
  int burst_total;
  int soft_burst_total;
  int tap_set_first [0:MAX_SETS-1];
  int tap_set_beats [0:MAX_SETS-1];
  int burst_first [0:MAX_SETS-1];
  int burst_beats [0:MAX_SETS-1];
  int soft_first [0:MAX_SETS-1];
  int soft_beats [0:MAX_SETS-1];
  int burst_soft_index [0:MAX_SETS-1];

  // Order of tap sets (T) and bursts (B) on the two streams: tap set n, then
  // burst n. A bad tap set is followed by its orphan burst.
  function automatic string alternate_schedule(input int sets, input int bursts);
    string text;
    text = "";
    for (int index = 0; index < sets || index < bursts; index++) begin
      if (index < sets)
        text = {text, "T"};
      if (index < bursts)
        text = {text, "B"};
    end
    return text;
  endfunction

  task automatic do_load_case(input string name);
    string folder;
    int kept;
    int set;
    int burst;
    folder = {CASE_DIR, name, "/"};
    case_name = name;

    // Read the four files
    for (int index = 0; index < 3; index++)
      count_mem[index] = 32'd0;
    $readmemh({folder, "counts.hex"}, count_mem);
    tap_words = int'(count_mem[0]);
    sample_words = int'(count_mem[1]);
    soft_words = int'(count_mem[2]);
    if (tap_words > TAP_WORDS || sample_words > SAMPLE_WORDS || soft_words > SOFT_WORDS || sample_words == 0) begin
      fail($sformatf("case %s: counts %0d, %0d, %0d out of range", name, tap_words, sample_words, soft_words));
      tap_words = 0;
      sample_words = 0;
      soft_words = 0;
    end
    if (tap_words > 0)
      $readmemh({folder, "taps.hex"}, tap_mem);
    $readmemh({folder, "samples.hex"}, sample_mem);
    if (soft_words > 0)
      $readmemh({folder, "soft.hex"}, soft_mem);
    $readmemh({folder, "regs.hex"}, case_regs);
    $readmemh({folder, "store.hex"}, case_store);

    // Split the tap beats into tap sets
    tap_set_total = 0;
    for (int index = 0; index < tap_words; index++) begin
      if (index == 0 || tap_mem[index - 1][48]) begin
        tap_set_first[tap_set_total] = index;
        tap_set_beats[tap_set_total] = 0;
        tap_set_total++;
      end
      tap_set_beats[tap_set_total - 1]++;
    end

    // Split the sample beats into bursts
    burst_total = 0;
    for (int index = 0; index < sample_words; index++) begin
      if (index == 0 || sample_mem[index - 1][48]) begin
        burst_first[burst_total] = index;
        burst_beats[burst_total] = 0;
        burst_total++;
      end
      burst_beats[burst_total - 1]++;
    end

    // Split the expected soft beats into bursts
    soft_burst_total = 0;
    for (int index = 0; index < soft_words; index++) begin
      if (index == 0 || soft_mem[index - 1][24]) begin
        soft_first[soft_burst_total] = index;
        soft_beats[soft_burst_total] = 0;
        soft_burst_total++;
      end
      soft_beats[soft_burst_total - 1]++;
    end
    for (int index = 0; index < soft_burst_total; index++) begin
      if (soft_beats[index] != SOFT_BEATS)
        fail($sformatf("case %s: expected burst %0d has %0d soft beats", name, index, soft_beats[index]));
    end

    // Pair the kept bursts with the expected bursts by a dry run from reset
    case_schedule = alternate_schedule(tap_set_total, burst_total);
    model_save();
    model_reset();
    kept = 0;
    set = 0;
    burst = 0;
    for (int index = 0; index < case_schedule.len(); index++) begin
      if (case_schedule[index] == "T") begin
        model_tap_set(set);
        set++;
      end else begin
        burst_soft_index[burst] = -1;
        if (model_burst(burst)) begin
          burst_soft_index[burst] = kept;
          kept++;
        end
        burst++;
      end
    end
    model_restore();
    if (set != tap_set_total || burst != burst_total)
      fail($sformatf("case %s: schedule %s does not use %0d tap sets and %0d bursts", name, case_schedule, tap_set_total, burst_total));
    if (kept != soft_burst_total)
      fail($sformatf("case %s: %0d bursts are kept but %0d are expected", name, kept, soft_burst_total));
    note($sformatf("case %s: %0d tap sets, %0d bursts, %0d expected soft bursts, order %s", name, tap_set_total, burst_total,
                   soft_burst_total, case_schedule));
  endtask

  // ------------------------------------------------------------------
  // Model of the drop rules, status bits and counters
  // ------------------------------------------------------------------

  bit model_tap_held;
  logic [7:0] model_descriptor;
  logic [4:0] model_slot_valid;
  logic [5:0] model_irq;
  logic [5:0] model_irq_free;
  int model_burst_count;
  int model_drop_count;
  int model_last_slot;
  logic [1:0] model_last_mode;
  bit model_last_reuse_hit;

  // Counter reads clear the counter, so every completed read is summed here
  // and the model's count restarts when the bench checks a counter.
  int burst_count_read;
  int drop_count_read;
  int burst_count_history;
  int drop_count_history;
  bit counts_lost;

  function automatic void model_reset();
    model_tap_held = 1'b0;
    model_descriptor = 8'd0;
    model_slot_valid = 5'd0;
    model_irq = 6'd0;
    model_irq_free = 6'd0;
    model_burst_count = 0;
    model_drop_count = 0;
    model_last_slot = 0;
    model_last_mode = MODE_FIT;
    model_last_reuse_hit = 1'b0;
  endfunction

  bit saved_tap_held;
  logic [7:0] saved_descriptor;
  logic [4:0] saved_slot_valid;
  logic [5:0] saved_irq;
  logic [5:0] saved_irq_free;
  int saved_burst_count;
  int saved_drop_count;

  function automatic void model_save();
    saved_tap_held = model_tap_held;
    saved_descriptor = model_descriptor;
    saved_slot_valid = model_slot_valid;
    saved_irq = model_irq;
    saved_irq_free = model_irq_free;
    saved_burst_count = model_burst_count;
    saved_drop_count = model_drop_count;
  endfunction

  function automatic void model_restore();
    model_tap_held = saved_tap_held;
    model_descriptor = saved_descriptor;
    model_slot_valid = saved_slot_valid;
    model_irq = saved_irq;
    model_irq_free = saved_irq_free;
    model_burst_count = saved_burst_count;
    model_drop_count = saved_drop_count;
  endfunction

  function automatic bit descriptor_bad(input logic [47:0] descriptor);
    return descriptor[2:0] > 3'd4 || descriptor[7:6] == 2'd3;
  endfunction

  function automatic void model_tap_set(input int set);
    logic [47:0] descriptor;
    bit well_formed;
    descriptor = tap_mem[tap_set_first[set]][47:0];
    well_formed = tap_set_beats[set] == TAP_BEATS && tap_mem[tap_set_first[set] + TAP_BEATS - 1][48];
    model_tap_held = 1'b0;
    if (!well_formed) begin
      model_irq[TAP_ERR] = 1'b1;
      // A short set also shows a tap as its descriptor, which may or may not be checked first.
      if (descriptor_bad(descriptor))
        model_irq_free[DESC_ERR] = 1'b1;
    end else if (descriptor_bad(descriptor)) begin
      model_irq[DESC_ERR] = 1'b1;
    end else begin
      model_tap_held = 1'b1;
      model_descriptor = descriptor[7:0];
    end
  endfunction

  function automatic bit model_burst(input int burst);
    bit complete;
    logic [2:0] slot;
    complete = burst_beats[burst] == BURST_BEATS && sample_mem[burst_first[burst] + BURST_BEATS - 1][48];
    if (!model_tap_held) begin
      model_irq[ORPHAN] = 1'b1;
      if (!complete)
        model_irq_free[LEN_ERR] = 1'b1;
      model_drop_count++;
      return 1'b0;
    end
    model_tap_held = 1'b0;
    if (!complete) begin
      model_irq[LEN_ERR] = 1'b1;
      model_drop_count++;
      return 1'b0;
    end
    slot = model_descriptor[2:0];
    model_last_slot = int'(slot);
    model_last_mode = model_descriptor[7:6];
    model_last_reuse_hit = model_descriptor[7:6] == MODE_REUSE && model_slot_valid[slot];
    if (model_descriptor[7:6] == MODE_REUSE && !model_slot_valid[slot])
      model_irq[REUSE_MISS] = 1'b1;
    model_slot_valid[slot] = 1'b1;
    model_irq[DONE] = 1'b1;
    model_burst_count++;
    return 1'b1;
  endfunction

  // ------------------------------------------------------------------
  // Expected soft bursts and the soft monitor
  // ------------------------------------------------------------------

  logic [24:0] expect_beats [$];
  int next_seq;
  int out_seq;
  string record_label [0:MAX_RECORDS-1];
  int record_slot [0:MAX_RECORDS-1];
  logic [1:0] record_mode [0:MAX_RECORDS-1];
  bit record_reuse_hit [0:MAX_RECORDS-1];
  int record_received [0:MAX_RECORDS-1];
  int record_mismatches [0:MAX_RECORDS-1];
  int record_magnitude [0:MAX_RECORDS-1];
  int record_expected_magnitude [0:MAX_RECORDS-1];
  real record_last_sample_ns [0:MAX_RECORDS-1];
  real record_last_soft_ns [0:MAX_RECORDS-1];
  bit record_done [0:MAX_RECORDS-1];
  int soft_beats_seen;

  function automatic int magnitude_of(input logic [23:0] beat);
    return int'(beat[4:0]) + int'(beat[10:6]) + int'(beat[16:12]);
  endfunction

  function automatic int expect_burst(input int burst, input string label);
    int index;
    int seq;
    index = burst_soft_index[burst];
    seq = next_seq % MAX_RECORDS;
    next_seq++;
    record_label[seq] = label;
    record_slot[seq] = model_last_slot;
    record_mode[seq] = model_last_mode;
    record_reuse_hit[seq] = model_last_reuse_hit;
    record_received[seq] = 0;
    record_mismatches[seq] = 0;
    record_magnitude[seq] = 0;
    record_expected_magnitude[seq] = 0;
    record_last_sample_ns[seq] = 0.0;
    record_last_soft_ns[seq] = 0.0;
    record_done[seq] = 1'b0;
    if (index < 0 || index >= soft_burst_total) begin
      fail($sformatf("%s: no expected soft beats in case %s", label, case_name));
      return seq;
    end
    for (int beat = 0; beat < soft_beats[index]; beat++) begin
      expect_beats.push_back(soft_mem[soft_first[index] + beat][24:0]);
      record_expected_magnitude[seq] += magnitude_of(soft_mem[soft_first[index] + beat][23:0]);
    end
    return seq;
  endfunction

  function automatic void flush_expected();
    if (expect_beats.size() != 0)
      note($sformatf("%0d expected soft beats dropped with the lost bursts", expect_beats.size()));
    expect_beats.delete();
    out_seq = next_seq;
  endfunction

  function automatic void receive_soft_beat();
    logic [24:0] expected;
    int seq;
    soft_beats_seen++;
    if (expect_beats.size() == 0) begin
      fail($sformatf("soft beat %h (last %b) with none expected", soft_data, soft_last));
      return;
    end
    expected = expect_beats.pop_front();
    seq = out_seq % MAX_RECORDS;
    record_received[seq]++;
    record_magnitude[seq] += magnitude_of(soft_data);
    if ({soft_last, soft_data} !== expected) begin
      record_mismatches[seq]++;
      if (record_mismatches[seq] <= 4)
        fail($sformatf("%s beat %0d: got %h last %b, expected %h last %b", record_label[seq], record_received[seq] - 1,
                       soft_data, soft_last, expected[23:0], expected[24]));
    end
    if (soft_data[23:21] !== record_slot[seq][2:0] && record_mismatches[seq] <= 4)
      fail($sformatf("%s beat %0d: slot field %0d, burst slot %0d", record_label[seq], record_received[seq] - 1,
                     soft_data[23:21], record_slot[seq]));
    if (expected[24]) begin
      record_last_soft_ns[seq] = $realtime;
      record_done[seq] = 1'b1;
      out_seq++;
      if (record_mismatches[seq] == 0)
        note($sformatf("%s: %0d soft beats match", record_label[seq], record_received[seq]));
      else
        fail($sformatf("%s: %0d of %0d soft beats differ", record_label[seq], record_mismatches[seq], record_received[seq]));
    end
  endfunction

  // Check the soft stream on every clk edge
  bit soft_held;
  logic [23:0] soft_held_data;
  logic soft_held_last;

  // A reset is judged from the second edge that sees it, so that one
  // asserted on an edge does not race the block.
  bit core_reset_seen;
  bit apb_reset_seen;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      soft_held = 1'b0;
      if (monitors_armed && core_reset_seen && (smp_ready !== 1'b0 || tap_ready !== 1'b0 || soft_valid !== 1'b0))
        fail($sformatf("rst_n low but smp_ready %b, tap_ready %b, soft_valid %b", smp_ready, tap_ready, soft_valid));
    end else begin
      if (soft_held && (soft_valid !== 1'b1 || soft_data !== soft_held_data || soft_last !== soft_held_last))
        fail($sformatf("soft beat %h changed to %h (valid %b) while soft_ready was low", soft_held_data, soft_data, soft_valid));
      if (monitors_armed && (soft_valid !== 1'b0 && soft_valid !== 1'b1))
        fail("soft_valid unknown");
      if (soft_valid === 1'b1 && soft_ready === 1'b1)
        receive_soft_beat();
      soft_held = soft_valid === 1'b1 && soft_ready !== 1'b1;
      soft_held_data = soft_data;
      soft_held_last = soft_last;
    end
    core_reset_seen = rst_n !== 1'b1;
  end

  // Check the APB completion on every pclk edge
  always @(posedge pclk) begin
    if (monitors_armed) begin
      if (presetn !== 1'b1 && apb_reset_seen && apb_pready !== 1'b0)
        fail("apb_pready not low while presetn is low");
      if (presetn === 1'b1 && apb_pready === 1'b1 && apb_psel !== 1'b1)
        fail("apb_pready high outside a transfer");
    end
    apb_reset_seen = presetn !== 1'b1;
  end

  // Drive soft_ready
  int ready_mode;
  int ready_hold;
  int ready_allow;

  always @(posedge clk) begin
    case (ready_mode)
      READY_HIGH: soft_ready <= 1'b1;
      READY_LOW: soft_ready <= 1'b0;
      READY_RANDOM: soft_ready <= $urandom_range(99) < 60;
      READY_COUNT: begin
        if (rst_n === 1'b1 && soft_valid === 1'b1 && soft_ready === 1'b1 && ready_allow > 0)
          ready_allow--;
        soft_ready <= ready_allow > 0;
      end
      default: begin
        if (ready_hold > 0) begin
          ready_hold--;
        end else if (soft_ready) begin
          soft_ready <= 1'b0;
          ready_hold = $urandom_range(3000, 200);
        end else begin
          soft_ready <= 1'b1;
          ready_hold = $urandom_range(300, 10);
        end
      end
    endcase
  end

  task automatic wait_drained(input string what, input int timeout_cycles);
    int waited;
    waited = 0;
    while (expect_beats.size() != 0 && waited < timeout_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (expect_beats.size() != 0) begin
      fail($sformatf("%s: %0d soft beats still missing after %0d cycles (%0d samples accepted)", what, expect_beats.size(),
                     timeout_cycles, samples_accepted));
      flush_expected();
    end
  endtask

  // ------------------------------------------------------------------
  // Stream sources
  // ------------------------------------------------------------------

  bit stream_abort;
  int gap_percent;
  int senders_active;
  int samples_accepted;
  int bursts_accepted;

  task automatic insert_gap(input bit tap);
    if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      #(DRIVE_DELAY_NS);
      if (tap)
        tap_valid = 1'b0;
      else
        smp_valid = 1'b0;
      repeat ($urandom_range(4, 1)) @(posedge clk);
    end
  endtask

  // Each stream has one sender process that takes one job at a time
  int tap_job_set;
  bit tap_job_no_last;
  int tap_jobs_posted;
  int tap_jobs_done;
  int sample_job_burst;
  int sample_job_seq;
  int sample_jobs_posted;
  int sample_jobs_done;

  initial begin
    tap_jobs_posted = 0;
    tap_jobs_done = 0;
    forever begin
      wait (tap_jobs_posted != tap_jobs_done);
      for (int beat = 0; beat < tap_set_beats[tap_job_set] && !stream_abort; beat++) begin
        if (beat > 0)
          insert_gap(1'b1);
        #(DRIVE_DELAY_NS);
        tap_data = tap_mem[tap_set_first[tap_job_set] + beat][47:0];
        tap_last = tap_mem[tap_set_first[tap_job_set] + beat][48] && !tap_job_no_last;
        tap_valid = 1'b1;
        do
          @(posedge clk);
        while (tap_ready !== 1'b1 && !stream_abort);
      end
      tap_jobs_done++;

      // Drop valid unless the next job follows at once
      #(DRIVE_DELAY_NS);
      if (tap_jobs_posted == tap_jobs_done)
        tap_valid = 1'b0;
    end
  end

  initial begin
    sample_jobs_posted = 0;
    sample_jobs_done = 0;
    forever begin
      wait (sample_jobs_posted != sample_jobs_done);
      for (int beat = 0; beat < burst_beats[sample_job_burst] && !stream_abort; beat++) begin
        if (beat > 0)
          insert_gap(1'b0);
        #(DRIVE_DELAY_NS);
        smp_data = sample_mem[burst_first[sample_job_burst] + beat][47:0];
        smp_last = sample_mem[burst_first[sample_job_burst] + beat][48];
        smp_valid = 1'b1;
        do
          @(posedge clk);
        while (smp_ready !== 1'b1 && !stream_abort);
        if (!stream_abort) begin
          samples_accepted++;
          if (sample_mem[burst_first[sample_job_burst] + beat][48]) begin
            bursts_accepted++;
            if (sample_job_seq >= 0)
              record_last_sample_ns[sample_job_seq] = $realtime;
          end
        end
      end
      sample_jobs_done++;
      #(DRIVE_DELAY_NS);
      if (sample_jobs_posted == sample_jobs_done)
        smp_valid = 1'b0;
    end
  end

  task automatic send_tap_set(input int set);
    tap_job_set = set;
    tap_job_no_last = 1'b0;
    tap_jobs_posted++;
    wait (tap_jobs_done == tap_jobs_posted);
  endtask

  task automatic send_burst(input int burst, input int seq);
    sample_job_burst = burst;
    sample_job_seq = seq;
    sample_jobs_posted++;
    wait (sample_jobs_done == sample_jobs_posted);
  endtask

  task automatic play_tap_set(input int set);
    if (stream_abort)
      return;
    model_tap_set(set);
    send_tap_set(set);
  endtask

  task automatic play_burst(input int burst, input string label);
    int seq;
    seq = -1;
    if (stream_abort)
      return;
    if (model_burst(burst))
      seq = expect_burst(burst, label);
    send_burst(burst, seq);
  endtask

  // Play the loaded case in its order
  task automatic play_case();
    int set;
    int burst;
    set = 0;
    burst = 0;
    for (int index = 0; index < case_schedule.len() && !stream_abort; index++) begin
      if (case_schedule[index] == "T") begin
        play_tap_set(set);
        set++;
      end else begin
        play_burst(burst, $sformatf("%s burst %0d", case_name, burst));
        burst++;
      end
    end
  endtask

  // Run a sender in the background
  task automatic start_case_in_background();
    senders_active++;
    fork
      begin
        play_case();
        senders_active--;
      end
    join_none
  endtask

  // ------------------------------------------------------------------
  // APB master
  // ------------------------------------------------------------------

  bit apb_cut;
  int apb_latency;
  event apb_setup;
  // in ps as an integer: the idle-ratio check's VCD reader (OpenSTA) stops on a real
  // with a fraction in a traced window
  longint apb_setup_ps;

  // One process drives every transfer. With start_now set, the setup phase
  // begins at once instead of after the next pclk edge, so that it can begin
  // as presetn rises. A job posted as the previous one completes follows it
  // with no idle cycle about half of the time.
  bit apb_job_write;
  logic [11:0] apb_job_address;
  logic [31:0] apb_job_wdata;
  bit apb_job_now;
  int apb_job_check;
  logic [31:0] apb_job_expected;
  logic [31:0] apb_job_mask;
  string apb_job_name;
  logic [31:0] apb_job_rdata;
  bit apb_job_error;
  bit apb_job_cut;
  int apb_jobs_posted;
  int apb_jobs_done;
  bit apb_back_to_back;

  initial begin
    int edges;
    apb_jobs_posted = 0;
    apb_jobs_done = 0;
    apb_back_to_back = 1'b0;
    forever begin
      wait (apb_jobs_posted != apb_jobs_done);
      apb_job_rdata = 32'd0;
      apb_job_error = 1'b0;
      apb_job_cut = 1'b0;
      if (!apb_job_now && !apb_back_to_back) begin
        @(posedge pclk);
        #1;
      end
      apb_cut = 1'b0;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_job_write;
      apb_paddr = apb_job_address;
      apb_pwdata = apb_job_wdata;
      apb_setup_ps = longint'($realtime * 1000.0);
      -> apb_setup;

      // Setup phase
      @(posedge pclk);
      if (!apb_cut && apb_pready === 1'b1 && presetn === 1'b1 && !apb_job_now)
        fail("apb_pready high in the setup phase");
      if (!apb_cut)
        #1;
      if (!apb_cut)
        apb_penable = 1'b1;

      // Access phase
      edges = 0;
      while (!apb_cut && edges < APB_TIMEOUT_CYCLES) begin
        @(posedge pclk);
        edges++;
        if (apb_pready === 1'b1)
          break;
      end
      if (apb_cut) begin
        apb_job_cut = 1'b1;
      end else begin
        if (edges >= APB_TIMEOUT_CYCLES)
          fail($sformatf("APB access to 0x%03h: no apb_pready after %0d cycles", apb_job_address, edges));
        if (edges < 4 && !apb_job_now)
          fail($sformatf("APB access to 0x%03h completed %0d cycles after its start", apb_job_address, edges));
        if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
          fail("apb_pslverr unknown at apb_pready");
        apb_latency = edges;
        apb_job_rdata = apb_prdata;
        apb_job_error = apb_pslverr === 1'b1;
      end

      // Sum the counter reads and the IRQ_SET writes
      if (!apb_job_cut && !apb_job_error)
        note_access(apb_job_write, apb_job_address, apb_job_wdata, apb_job_rdata);
      if (apb_job_cut && !apb_job_write && is_counter(apb_job_address))
        counts_lost = 1'b1;

      // Judge the outcome for the register tasks
      if (apb_job_check == CHECK_ERROR && !apb_job_error)
        fail($sformatf("%s of 0x%03h completed without pslverr", pick(apb_job_write, "write", "read"), apb_job_address));
      if (apb_job_check != CHECK_NONE && apb_job_check != CHECK_ERROR && (apb_job_error || apb_job_cut))
        fail($sformatf("%s of 0x%03h: pslverr %b, cut %b", pick(apb_job_write, "write", "read"), apb_job_address,
                       apb_job_error, apb_job_cut));
      if (apb_job_check == CHECK_VALUE && (apb_job_rdata & apb_job_mask) !== (apb_job_expected & apb_job_mask))
        fail($sformatf("%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", apb_job_name, apb_job_rdata,
                       apb_job_expected, apb_job_mask));
      apb_jobs_done++;

      // Start the next setup phase at once, or go idle
      apb_back_to_back = 1'b0;
      if (!apb_job_cut) begin
        #1;
        if (apb_cut) begin
          apb_back_to_back = 1'b0;
        end else if (apb_jobs_posted != apb_jobs_done && $urandom_range(1) == 1) begin
          apb_back_to_back = 1'b1;
        end else begin
          apb_psel = 1'b0;
          apb_penable = 1'b0;
        end
      end
    end
  end

  function automatic bit is_counter(input logic [11:0] address);
    return address[11:2] == ADDR_BURST_COUNT[11:2] || address[11:2] == ADDR_DROP_COUNT[11:2];
  endfunction

  function automatic void note_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                      input logic [31:0] rdata);
    if (write && address[11:2] == ADDR_IRQ_SET[11:2])
      model_irq |= wdata[5:0];
    if (!write && address[11:2] == ADDR_BURST_COUNT[11:2]) begin
      burst_count_read += int'(rdata[15:0]);
      burst_count_history += int'(rdata[15:0]);
    end
    if (!write && address[11:2] == ADDR_DROP_COUNT[11:2]) begin
      drop_count_read += int'(rdata[15:0]);
      drop_count_history += int'(rdata[15:0]);
    end
  endfunction

  // What a counter read should return, from the events and the earlier reads
  function automatic logic [31:0] count_left(input int events, input int taken);
    return {16'd0, 16'(events - taken)};
  endfunction

  task automatic apb_post(input bit write, input logic [11:0] address, input logic [31:0] wdata, input bit start_now,
                          input int check, input logic [31:0] expected, input logic [31:0] mask, input string name);
    while (apb_jobs_posted != apb_jobs_done)
      @(posedge pclk);
    apb_job_write = write;
    apb_job_address = address;
    apb_job_wdata = wdata;
    apb_job_now = start_now;
    apb_job_check = check;
    apb_job_expected = expected;
    apb_job_mask = mask;
    apb_job_name = name;
    apb_jobs_posted++;
    wait (apb_jobs_done == apb_jobs_posted);
  endtask

  // A transfer whose outcome the caller judges
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata, input bit start_now,
                              output logic [31:0] rdata, output bit error, output bit cut);
    apb_post(write, address, wdata, start_now, CHECK_NONE, 32'd0, 32'd0, "");
    rdata = apb_job_rdata;
    error = apb_job_error;
    cut = apb_job_cut;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    apb_post(1'b0, address, 32'd0, 1'b0, CHECK_DONE, 32'd0, 32'd0, "");
    data = apb_job_rdata;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    apb_post(1'b1, address, data, 1'b0, CHECK_DONE, 32'd0, 32'd0, "");
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string name);
    apb_post(1'b0, address, 32'd0, 1'b0, CHECK_VALUE, expected, mask, name);
  endtask

  // Expect pslverr and no change
  task automatic reg_expect_error(input bit write, input logic [11:0] address);
    apb_post(write, address, 32'hFFFF_FFFF, 1'b0, CHECK_ERROR, 32'd0, 32'd0, "");
  endtask

  logic [11:0] reset_address [0:7];
  logic [31:0] reset_value [0:7];
  string reset_name [0:7];

  task automatic do_check_reset_values(input bit with_status, input string where);
    for (int index = 0; index < 8; index++) begin
      if (with_status || reset_address[index] != ADDR_STATUS)
        reg_check(reset_address[index], reset_value[index], 32'hFFFF_FFFF, {where, ": ", reset_name[index]});
    end
  endtask

  // Compare the status bits and counters with the model, then clear the bits
  task automatic do_check_model_registers(input string where);
    logic [31:0] data;
    reg_read(ADDR_IRQ_STATUS, data);
    irq_history |= data;
    if ((data[5:0] & ~model_irq_free) !== (model_irq & ~model_irq_free) || data[31:6] !== 26'd0)
      fail($sformatf("%s: IRQ_STATUS 0x%02h, expected 0x%02h", where, data, model_irq));
    if (counts_lost) begin
      note($sformatf("%s: counters not compared, a read cut by presetn took an unknown count", where));
      reg_read(ADDR_BURST_COUNT, data);
      reg_read(ADDR_DROP_COUNT, data);
    end else begin
      reg_check(ADDR_BURST_COUNT, count_left(model_burst_count, burst_count_read), 32'hFFFF_FFFF, {where, ": BURST_COUNT"});
      reg_check(ADDR_DROP_COUNT, count_left(model_drop_count, drop_count_read), 32'hFFFF_FFFF, {where, ": DROP_COUNT"});
    end
    model_burst_count = 0;
    model_drop_count = 0;
    burst_count_read = 0;
    drop_count_read = 0;
    counts_lost = 1'b0;
    reg_check(ADDR_SLOT_VALID, model_slot_valid, 32'hFFFF_FFFF, {where, ": SLOT_VALID"});
    reg_write(ADDR_IRQ_STATUS, {26'd0, IRQ_ALL});
    reg_check(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {where, ": IRQ_STATUS after clearing"});
    model_irq = 6'd0;
    model_irq_free = 6'd0;
  endtask

  // Compare the end of a case played from reset with its register and
  // store files. IRQ_STATUS is compared with every bit seen since reset, and
  // each counter with its total less the counts that earlier reads took.
  logic [31:0] irq_history;

  task automatic do_check_case_end(input string where);
    logic [31:0] data;
    logic [63:0] word;
    int differ;
    reg_read(ADDR_IRQ_STATUS, data);
    if ((data | irq_history) !== case_regs[0])
      fail($sformatf("%s: IRQ_STATUS bits seen 0x%02h, expected 0x%02h", where, data | irq_history, case_regs[0]));
    reg_check(ADDR_BURST_COUNT, count_left(case_regs[1], burst_count_history), 32'hFFFF_FFFF, {where, ": BURST_COUNT"});
    reg_check(ADDR_DROP_COUNT, count_left(case_regs[2], drop_count_history), 32'hFFFF_FFFF, {where, ": DROP_COUNT"});
    reg_check(ADDR_SLOT_VALID, case_regs[3], 32'hFFFF_FFFF, {where, ": SLOT_VALID"});
    differ = 0;
    for (int index = 0; index < 64; index++) begin
      read_store_word(index, word);
      if (word !== case_store[index]) begin
        differ++;
        if (differ <= 4)
          fail($sformatf("%s: store word %0d reads 0x%016h, expected 0x%016h", where, index, word, case_store[index]));
      end
    end
    note($sformatf("%s: final registers and %0d of 64 store words match", where, 64 - differ));
  endtask

  // Wait until STATUS shows an empty block
  task automatic do_wait_idle(input string where);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      wait_clk(20);
      reg_read(ADDR_STATUS, data);
      polls++;
    end while (data != 32'd0 && polls < 400);
    if (data != 32'd0)
      fail($sformatf("%s: STATUS still 0x%08h", where, data));
  endtask

  // Wait for a STATUS bit, true when seen
  task automatic wait_status_bit(input int bit_index, input int timeout_cycles, output bit seen);
    logic [31:0] data;
    real start_ns;
    start_ns = $realtime;
    seen = 1'b0;
    while (!seen && $realtime - start_ns < timeout_cycles * period_ns) begin
      reg_read(ADDR_STATUS, data);
      seen = data[bit_index];
    end
  endtask

  // Check the irq pin against IRQ_STATUS and IRQ_ENABLE of a quiet block
  task automatic do_check_irq_pin(input string where);
    logic [31:0] status;
    logic [31:0] enable;
    reg_read(ADDR_IRQ_STATUS, status);
    reg_read(ADDR_IRQ_ENABLE, enable);
    wait_pclk(8);
    if (irq !== |(status[5:0] & enable[5:0]))
      fail($sformatf("%s: irq %b with IRQ_STATUS 0x%02h and IRQ_ENABLE 0x%02h", where, irq, status, enable));
  endtask

  // ------------------------------------------------------------------
  // Predictor store
  // ------------------------------------------------------------------

  logic [63:0] record_words [0:11];
  logic [63:0] slot_snapshot [0:4][0:11];
  bit slot_snapshot_valid [0:4];

  task automatic read_store_word(input int word, output logic [63:0] data);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(ADDR_STORE + 12'(8 * word), low);
    reg_read(ADDR_STORE + 12'(8 * word + 4), high);
    data = {high, low};
  endtask

  task automatic do_read_slot_record(input int slot);
    for (int word = 0; word < 12; word++)
      read_store_word(12 * slot + word, record_words[word]);
  endtask

  task automatic check_record_format(input int slot, input string where);
    logic [63:0] last_word;
    last_word = record_words[11];
    if (last_word[63:22] !== 42'd0 || last_word[15:14] !== 2'd0 || last_word[7:6] !== 2'd0)
      fail($sformatf("%s: slot %0d word 11 is 0x%016h, only bits 21:16, 13:8 and 5:0 may be set", where, slot, last_word));
    if (last_word[8] !== 1'b0)
      fail($sformatf("%s: slot %0d shift %0d is odd", where, slot, last_word[13:8]));
  endtask

  task automatic do_check_slot_empty(input int slot, input string where);
    do_read_slot_record(slot);
    for (int word = 0; word < 12; word++) begin
      if (record_words[word] !== 64'd0)
        fail($sformatf("%s: invalid slot %0d word %0d reads 0x%016h", where, slot, word, record_words[word]));
    end
  endtask

  // After a kept burst: status, counters and the slot record
  task automatic do_check_step(input int burst);
    string where;
    int seq;
    int slot;
    where = $sformatf("%s burst %0d", case_name, burst);
    seq = (out_seq - 1) % MAX_RECORDS;
    slot = record_slot[seq];
    do_wait_idle(where);
    do_check_model_registers(where);
    do_read_slot_record(slot);
    check_record_format(slot, where);

    // Reuse keeps the matrices, bypass has no predictor
    if (record_reuse_hit[seq] && slot_snapshot_valid[slot]) begin
      for (int word = 0; word < 12; word++) begin
        if ((word < 5 && record_words[word] !== slot_snapshot[slot][word]) ||
            (word == 11 && record_words[word][13:0] !== slot_snapshot[slot][word][13:0]))
          fail($sformatf("%s: reuse changed slot %0d word %0d from 0x%016h to 0x%016h", where, slot, word,
                         slot_snapshot[slot][word], record_words[word]));
      end
    end
    if (record_mode[seq] == MODE_BYPASS) begin
      for (int word = 1; word < 5; word++) begin
        if (record_words[word] !== 64'd0)
          fail($sformatf("%s: bypass left slot %0d word %0d at 0x%016h", where, slot, word, record_words[word]));
      end
    end
    for (int word = 0; word < 12; word++)
      slot_snapshot[slot][word] = record_words[word];
    slot_snapshot_valid[slot] = 1'b1;
    note($sformatf("%s: registers and slot %0d record checked", where, slot));
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  task automatic assert_core_reset();
    rst_n = 1'b0;
    irq_history = 32'd0;
    burst_count_read = 0;
    drop_count_read = 0;
    burst_count_history = 0;
    drop_count_history = 0;
    counts_lost = 1'b0;
    stream_abort = 1'b1;
    flush_expected();
    model_reset();
    for (int slot = 0; slot < 5; slot++)
      slot_snapshot_valid[slot] = 1'b0;
  endtask

  task automatic assert_apb_reset();
    presetn = 1'b0;
    if (apb_psel) begin
      apb_cut = 1'b1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  // Release rst_n and check that neither stream is ready for three cycles
  task automatic release_core_reset();
    rst_n = 1'b1;
    fork
      begin
        for (int edge_index = 1; edge_index <= 3; edge_index++) begin
          @(posedge clk);
          if (smp_ready !== 1'b0 || tap_ready !== 1'b0)
            fail($sformatf("ready high at edge %0d after rst_n rose (smp %b, tap %b)", edge_index, smp_ready, tap_ready));
        end
      end
    join_none
  endtask

  // Both resets, long, with senders stopped
  task automatic reset_all();
    assert_core_reset();
    assert_apb_reset();
    while (senders_active > 0)
      @(posedge clk);
    #(4.0 * core_reset_ns + 0.3);
    monitors_armed = 1'b1;
    stream_abort = 1'b0;
    presetn = 1'b1;
    release_core_reset();
    wait_clk(6);
    wait_pclk(4);
  endtask

  // ------------------------------------------------------------------
  // Procedure process
  // ------------------------------------------------------------------

  // Long procedures run in one process and are posted to it, so that each
  // is built once rather than at every call.
  localparam int DO_LOAD_CASE = 0;
  localparam int DO_WAIT_IDLE = 1;
  localparam int DO_CHECK_MODEL = 2;
  localparam int DO_CHECK_IRQ = 3;
  localparam int DO_READ_SLOT = 4;
  localparam int DO_CHECK_SLOT_EMPTY = 5;
  localparam int DO_CHECK_RESET = 6;
  localparam int DO_PLAY_CHECKED = 7;
  localparam int DO_CHECK_CASE_END = 8;

  int job_code;
  string job_text;
  int job_number;
  int job_gaps;
  int job_ready;
  int jobs_posted;
  int jobs_done;

  initial begin
    jobs_posted = 0;
    jobs_done = 0;
    forever begin
      wait (jobs_posted != jobs_done);
      case (job_code)
        DO_LOAD_CASE: do_load_case(job_text);
        DO_WAIT_IDLE: do_wait_idle(job_text);
        DO_CHECK_MODEL: do_check_model_registers(job_text);
        DO_CHECK_IRQ: do_check_irq_pin(job_text);
        DO_READ_SLOT: do_read_slot_record(job_number);
        DO_CHECK_SLOT_EMPTY: do_check_slot_empty(job_number, job_text);
        DO_CHECK_RESET: do_check_reset_values(job_number != 0, job_text);
        DO_CHECK_CASE_END: do_check_case_end(job_text);
        default: do_play_checked(job_text, job_gaps, job_ready);
      endcase
      jobs_done++;
    end
  end

  task automatic run_job(input int code, input string text, input int number);
    while (jobs_posted != jobs_done)
      @(posedge clk);
    job_code = code;
    job_text = text;
    job_number = number;
    jobs_posted++;
    wait (jobs_done == jobs_posted);
  endtask

  task automatic load_case(input string name);
    run_job(DO_LOAD_CASE, name, 0);
  endtask

  task automatic wait_idle(input string where);
    run_job(DO_WAIT_IDLE, where, 0);
  endtask

  task automatic check_model_registers(input string where);
    run_job(DO_CHECK_MODEL, where, 0);
  endtask

  task automatic check_irq_pin(input string where);
    run_job(DO_CHECK_IRQ, where, 0);
  endtask

  task automatic read_slot_record(input int slot);
    run_job(DO_READ_SLOT, "", slot);
  endtask

  task automatic check_slot_empty(input int slot, input string where);
    run_job(DO_CHECK_SLOT_EMPTY, where, slot);
  endtask

  task automatic check_reset_values(input bit with_status, input string where);
    run_job(DO_CHECK_RESET, where, with_status);
  endtask

  task automatic check_case_end(input string where);
    run_job(DO_CHECK_CASE_END, where, 0);
  endtask

  task automatic play_checked(input string name, input int gaps, input int ready);
    job_gaps = gaps;
    job_ready = ready;
    run_job(DO_PLAY_CHECKED, name, 0);
  endtask

  // ------------------------------------------------------------------
  // Test: workload
  // ------------------------------------------------------------------

  task automatic test_workload();
    int first;
    int last;
    real burst_cycles;
    real interval_cycles;
    real idle_start_ns;
    real idle_end_ns;
    watchdog_ns = 400.0e3;

    // One burst into an idle block
    reset_all();
    load_case("nominal");
    first = next_seq;
    play_tap_set(0);
    play_burst(0, "nominal burst 0");
    wait_drained("single burst", 20000);
    burst_cycles = (record_last_soft_ns[first] - record_last_sample_ns[first]) / period_ns;
    note($sformatf("single burst: %0.0f cycles from last sample to last soft beat", burst_cycles));
    $display("FIGURE burst_cycles %0d", $rtoi(burst_cycles + 0.5));
    if ($rtoi(burst_cycles + 0.5) != PLAN_BURST_CYCLES)
      fail($sformatf("single burst took %0.0f cycles, the plan gives %0d", burst_cycles, PLAN_BURST_CYCLES));
    wait_idle("single burst");

    // Bursts back to back
    load_case("backtoback");
    first = next_seq;
    play_case();
    wait_drained("back to back", 40000);
    last = next_seq - 1;
    interval_cycles = (record_last_soft_ns[last] - record_last_soft_ns[first]) / period_ns / (last - first);
    for (int seq = first + 1; seq <= last; seq++)
      note($sformatf("interval %0d: %0.0f cycles", seq - first, (record_last_soft_ns[seq] - record_last_soft_ns[seq - 1]) / period_ns));
    $display("FIGURE burst_interval_cycles %0d", $rtoi(interval_cycles + 0.5));
    if ($rtoi(interval_cycles + 0.5) != PLAN_INTERVAL_CYCLES)
      fail($sformatf("mean interval of %0.1f cycles, the plan gives %0d", interval_cycles, PLAN_INTERVAL_CYCLES));
    $display("FIGURE full_start_ns %0d", $rtoi(record_last_soft_ns[first]));
    $display("FIGURE full_end_ns %0d", $rtoi(record_last_soft_ns[last]));
    if (burst_cycles > BURST_LIMIT_CYCLES || interval_cycles > BURST_LIMIT_CYCLES)
      note("burst latency or interval above its limit of 4666 cycles");
    check_model_registers("back to back");

    // Idle with the clock running
    wait_idle("back to back");
    wait_clk(100);
    idle_start_ns = $realtime;
    #(20000.0);
    idle_end_ns = $realtime;
    $display("FIGURE idle_start_ns %0d", $rtoi(idle_start_ns + 0.999));
    $display("FIGURE idle_end_ns %0d", $rtoi(idle_end_ns));
    if (soft_beats_seen != 7 * SOFT_BEATS)
      fail($sformatf("%0d soft beats in the run, expected %0d", soft_beats_seen, 7 * SOFT_BEATS));
  endtask

  // ------------------------------------------------------------------
  // Test: rst_n alone in mid-traffic
  // ------------------------------------------------------------------

  task automatic test_rst_core();
    string phases [0:4];
    bit seen;
    logic [31:0] data;
    bit error;
    bit cut;
    int first;
    int functional_edges;
    int bypass_edges;
    watchdog_ns = 600.0e3;
    phases[0] = "samples";
    phases[1] = "fit";
    phases[2] = "trellis";
    phases[3] = "traceback";
    phases[4] = "soft output";
    reset_all();
    load_case("nominal");

    for (int phase = 0; phase < 5; phase++) begin
      note($sformatf("rst_n during %s", phases[phase]));

      // Bursts 1 and 2 are lost
      reg_write(ADDR_IRQ_ENABLE, {26'd0, IRQ_ALL});
      samples_accepted = 0;
      first = next_seq;
      senders_active++;
      fork
        begin
          play_tap_set(1);
          play_burst(1, "nominal burst 1 (lost)");
          play_tap_set(2);
          play_burst(2, "nominal burst 2 (lost)");
          senders_active--;
        end
      join_none

      // Reach the phase
      case (phase)
        0: begin
          while (samples_accepted < 70)
            @(posedge clk);
          seen = 1'b1;
        end
        1: wait_status_bit(3, 20000, seen);
        2: wait_status_bit(4, 20000, seen);
        3: wait_status_bit(5, 20000, seen);
        default: begin
          while (record_received[first % MAX_RECORDS] < 30 && !record_done[first % MAX_RECORDS] && $realtime < watchdog_ns)
            @(posedge clk);
          seen = record_received[first % MAX_RECORDS] >= 30;
          reg_write(ADDR_CTRL, 32'd0);
        end
      endcase
      if (!seen)
        fail($sformatf("STATUS never showed the %s phase", phases[phase]));
      wait_clk($urandom_range(7, 1));
      #(0.3);

      // Reset, with a read while the core is in reset
      assert_core_reset();
      while (senders_active > 0)
        @(posedge clk);
      wait_pclk(3);
      apb_transfer(1'b0, ADDR_ID, 32'd0, 1'b0, data, error, cut);
      if (!error)
        fail($sformatf("read of ID while rst_n is low completed without pslverr (0x%08h)", data));
      apb_transfer(1'b1, ADDR_IRQ_ENABLE, 32'h3F, 1'b0, data, error, cut);
      if (!error)
        fail("write of IRQ_ENABLE while rst_n is low completed without pslverr");
      stream_abort = 1'b0;
      #(0.3 + (phase + 1) * 3.1);

      // Offer a beat and an APB access as rst_n rises
      if (phase == 0) begin
        void'(model_burst(1));
        smp_data = sample_mem[burst_first[1]][47:0];
        smp_last = 1'b0;
        smp_valid = 1'b1;
      end else begin
        tap_data = tap_mem[tap_set_first[0]][47:0];
        tap_last = 1'b0;
        tap_valid = 1'b1;
      end
      release_core_reset();
      senders_active++;
      fork
        begin
          if (phase == 0)
            send_burst(1, -1);
          else
            play_tap_set(0);
          senders_active--;
        end
      join_none
      wait_pclk(1);
      #1;
      apb_transfer(1'b0, ADDR_ID, 32'd0, 1'b1, data, error, cut);
      if (!error && data !== ID_VALUE)
        fail($sformatf("first read of ID after rst_n gave 0x%08h", data));
      note($sformatf("first APB read after rst_n: %s", pick(error, "pslverr", "ID")));
      wait_pclk(4);
      if (phase > 0)
        check_reset_values(1'b0, $sformatf("after rst_n during %s", phases[phase]));
      while (senders_active > 0)
        @(posedge clk);

      // A good burst afterwards
      if (phase == 0)
        play_tap_set(0);
      play_burst(0, $sformatf("nominal burst 0 after rst_n during %s", phases[phase]));
      wait_drained("burst after reset", 20000);
      wait_clk(200);
      check_model_registers($sformatf("after rst_n during %s", phases[phase]));
      wait_idle("after reset");
    end
    if (soft_beats_seen < 5 * SOFT_BEATS)
      fail("fewer soft beats than the good bursts need");

    // Compare the reset release with and without test_mode
    measure_release(1'b0, functional_edges);
    measure_release(1'b1, bypass_edges);
    note($sformatf("tap_ready rises %0d clk edges after rst_n, %0d in test_mode", functional_edges, bypass_edges));
    if (functional_edges < 3 || functional_edges - bypass_edges != 2)
      fail($sformatf("tap_ready after rst_n: %0d edges, %0d in test_mode; expected at least 3 and two fewer", functional_edges,
                     bypass_edges));

    // Leave test_mode inside a reset, then run a good burst
    assert_core_reset();
    #(core_reset_ns);
    test_mode = 1'b0;
    stream_abort = 1'b0;
    release_core_reset();
    wait_clk(6);
    play_tap_set(0);
    play_burst(0, "nominal burst 0 after test_mode");
    wait_drained("burst after test_mode", 20000);
    wait_idle("after test_mode");
    check_model_registers("after test_mode");
  endtask

  // Count clk edges from rst_n rising to tap_ready high. test_mode changes
  // only while rst_n is low, where both reset paths agree.
  task automatic measure_release(input bit bypass, output int edges);
    assert_core_reset();
    #(core_reset_ns);
    test_mode = bypass;
    stream_abort = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    edges = 0;
    do begin
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      edges++;
    end while (tap_ready !== 1'b1 && edges < 40);
    if (tap_ready !== 1'b1)
      fail($sformatf("tap_ready still low %0d edges after rst_n, test_mode %b", edges, bypass));
  endtask

  // ------------------------------------------------------------------
  // Test: presetn alone, in mid-traffic and in each phase of a transfer
  // ------------------------------------------------------------------

  task automatic test_rst_apb();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit error;
    bit cut;
    bit reached;
    int cuts;
    int steps;
    watchdog_ns = 400.0e3;
    reset_all();
    load_case("nominal");
    reg_read(ADDR_ID, data);
    steps = 2 * (apb_latency + 2);
    note($sformatf("a read takes %0d pclk cycles; cutting at %0d points", apb_latency + 1, steps));
    start_case_in_background();
    wait_clk(100);

    for (int write = 0; write < 2; write++) begin
      reached = 1'b0;
      cuts = 0;
      for (int step = 0; step < steps; step++) begin
        old_value = {26'd0, 6'(step)};
        new_value = {26'd0, 6'(step) ^ 6'h2A};
        reg_write(ADDR_IRQ_ENABLE, old_value);
        wait_pclk(4);

        // Cut the transfer step half cycles after its setup phase began
        fork
          begin
            apb_transfer(write[0], write ? ADDR_IRQ_ENABLE : ADDR_SLOT_VALID, new_value, 1'b0, data, error, cut);
          end
          begin
            @(apb_setup);
            #(step * PCLK_PERIOD_NS / 2.0 + 0.3);
            assert_apb_reset();
            #(apb_reset_ns);
            presetn = 1'b1;
          end
        join
        if (cut)
          cuts++;

        // Access in the first pclk cycle after presetn rose
        apb_transfer(1'b0, ADDR_ID, 32'd0, 1'b1, data, error, cut);
        if (error || cut || data !== ID_VALUE)
          fail($sformatf("read of ID as presetn rose: 0x%08h, pslverr %b", data, error));
        reg_read(ADDR_IRQ_ENABLE, data);
        if (write) begin
          if (data !== old_value && data !== new_value)
            fail($sformatf("write cut by presetn left IRQ_ENABLE 0x%08h, neither 0x%08h nor 0x%08h", data, old_value, new_value));
          if (reached && data !== new_value)
            fail($sformatf("write cut %0d half cycles in was lost, an earlier cut was carried out", step));
          reached = reached || data === new_value;
        end else if (data !== old_value) begin
          fail($sformatf("read cut by presetn changed IRQ_ENABLE to 0x%08h", data));
        end
      end
      note($sformatf("presetn across a %s: %0d of %0d cuts abandoned, %s", pick(write, "write", "read"), cuts, steps,
                     pick(write, pick(reached, "cut writes carried out once", "no cut write carried out"), "reads had no effect")));
    end

    // irq comes back after presetn
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    wait_drained("nominal under presetn", 40000);
    check_irq_pin("before presetn");
    #(3.3);
    assert_apb_reset();
    #(apb_reset_ns);
    presetn = 1'b1;
    check_irq_pin("after presetn");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    while (senders_active > 0)
      @(posedge clk);
    wait_idle("nominal under presetn");
    check_model_registers("nominal under presetn");
    if (soft_beats_seen != 3 * SOFT_BEATS)
      fail($sformatf("%0d soft beats, expected %0d", soft_beats_seen, 3 * SOFT_BEATS));
  endtask

  // ------------------------------------------------------------------
  // Test: resets at minimum length
  // ------------------------------------------------------------------

  bit random_apb_run;
  int random_apb_active;

  task automatic random_register_reads();
    logic [31:0] data;
    logic [11:0] address;
    bit error;
    bit cut;
    random_apb_active++;
    while (random_apb_run) begin
      case ($urandom_range(3))
        0: address = ADDR_ID;
        1: address = 12'(4 * $urandom_range(7));
        2: address = ADDR_STORE + 12'(4 * $urandom_range(127));
        default: address = ADDR_STATUS;
      endcase
      apb_transfer(1'b0, address, 32'd0, 1'b0, data, error, cut);
      if (address == ADDR_ID && !error && !cut && data !== ID_VALUE)
        fail($sformatf("ID read 0x%08h in random traffic", data));
      if (!random_apb_run)
        break;
      wait_pclk($urandom_range(6));
    end
    random_apb_active--;
  endtask

  // Pulse the chosen resets at their minimum length
  task automatic pulse_min_reset(input bit core, input bit apb);
    real length_ns;
    length_ns = core ? core_reset_ns : apb_reset_ns;
    if (core)
      assert_core_reset();
    if (apb)
      assert_apb_reset();
    #(length_ns);
    if (apb)
      presetn = 1'b1;
    if (core) begin
      stream_abort = 1'b0;
      release_core_reset();
    end
  endtask

  // After a reset: the first-cycle access, ID, and IRQ_ENABLE
  task automatic check_after_reset(input bit core, input bit apb, input string where, output logic [31:0] enable);
    logic [31:0] data;
    bit error;
    bit cut;
    if (apb && !core) begin
      apb_transfer(1'b0, ADDR_ID, 32'd0, 1'b1, data, error, cut);
      if (error || data !== ID_VALUE)
        fail($sformatf("%s: read of ID as presetn rose gave 0x%08h, pslverr %b", where, data, error));
    end else begin
      wait_pclk(8);
    end
    reg_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, {where, ": ID"});
    reg_read(ADDR_IRQ_ENABLE, enable);
    data = {26'd0, 6'($urandom)};
    reg_write(ADDR_IRQ_ENABLE, data);
    reg_check(ADDR_IRQ_ENABLE, data, 32'hFFFF_FFFF, {where, ": IRQ_ENABLE written"});
  endtask

  task automatic test_rst_min();
    string kinds [0:2];
    string names [0:1];
    bit core;
    bit apb;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data_after;
    bit error;
    bit cut;
    int outcome;
    int previous;
    int carried;
    int steps;
    int length;
    watchdog_ns = 900.0e3;
    kinds[0] = "rst_n";
    kinds[1] = "presetn";
    kinds[2] = "both resets";
    names[0] = "read";
    names[1] = "write";
    reset_all();

    // From a random start state
    for (int round = 0; round < 6; round++) begin
      core = round % 3 != 1;
      apb = round % 3 != 0;
      load_case(pick($urandom_range(1) == 1, "nominal", "backtoback"));
      gap_percent = $urandom_range(30);
      ready_mode = $urandom_range(1) ? READY_RANDOM : READY_HIGH;
      start_case_in_background();
      random_apb_run = 1'b1;
      fork
        random_register_reads();
      join_none
      wait_clk($urandom_range(6000, 50));
      #($urandom_range(7499) * 0.001);
      note($sformatf("round %0d: %s at minimum length", round, kinds[core && apb ? 2 : apb]));
      random_apb_run = 1'b0;
      pulse_min_reset(core, apb);
      while (random_apb_active > 0)
        @(posedge pclk);
      if (core) begin
        while (senders_active > 0)
          @(posedge clk);
      end
      if (core) begin
        wait_pclk(8);
        check_reset_values(1'b0, $sformatf("round %0d", round));
      end
      check_after_reset(core, apb, $sformatf("round %0d", round), data_after);
      if (!core) begin
        ready_mode = READY_HIGH;
        wait_drained($sformatf("round %0d traffic", round), 80000);
        while (senders_active > 0)
          @(posedge clk);
      end
      ready_mode = READY_HIGH;
      gap_percent = 0;
      wait_idle($sformatf("round %0d", round));
      reg_write(ADDR_IRQ_ENABLE, 32'h0);
      reset_all();
    end

    // Measure one transfer
    load_case("nominal");
    reg_read(ADDR_ID, data);
    length = apb_latency;
    steps = $rtoi((length + 2) * PCLK_PERIOD_NS / period_ns) + 2;
    note($sformatf("a read takes %0d pclk cycles; sweeping %0d reset starts", length, steps));

    // Sweep the reset start over one read and one write
    for (int kind = 0; kind < 3; kind++) begin
      core = kind != 1;
      apb = kind != 0;
      for (int write = 0; write < 2; write++) begin
        previous = 0;
        carried = 0;
        for (int step = -1; step < steps; step++) begin
          old_value = 32'h15;
          new_value = 32'h2A;
          reg_write(ADDR_IRQ_ENABLE, old_value);
        wait_pclk(4);

          // Start from an idle bridge, so that every step sees the same transfer
          wait_pclk(4);
          fork
            begin
              apb_transfer(write[0], ADDR_IRQ_ENABLE, new_value, 1'b0, data, error, cut);
            end
            begin
              @(apb_setup);
              #(PCLK_PERIOD_NS - 1.0 + step * period_ns + 0.3);
              pulse_min_reset(core, apb);
            end
          join

          // Classify the cut transfer
          check_after_reset(core, apb, $sformatf("%s %s step %0d", kinds[kind], names[write], step), data_after);
          outcome = -1;
          if (core && !apb) begin
            if (cut)
              fail("a transfer was abandoned under rst_n alone");
            outcome = error ? 0 : 1;
            if (!write && !error && data !== old_value)
              fail($sformatf("%s read cut at step %0d completed with 0x%08h", kinds[kind], step, data));
          end
          if (core && data_after !== 32'h0)
            fail($sformatf("%s %s step %0d: IRQ_ENABLE 0x%08h after rst_n", kinds[kind], names[write], step, data_after));
          if (apb && !core && !write && data_after !== old_value)
            fail($sformatf("presetn read step %0d: IRQ_ENABLE 0x%08h", step, data_after));
          if (apb && !core && write) begin
            if (data_after !== old_value && data_after !== new_value)
              fail($sformatf("presetn write step %0d: IRQ_ENABLE 0x%08h, neither old nor new", step, data_after));
            outcome = data_after === new_value ? 1 : 0;
          end

          // A later cut never does less than an earlier one
          if (outcome >= 0 && outcome < previous)
            fail($sformatf("%s %s: the cut at step %0d did less than an earlier cut", kinds[kind], names[write], step));
          if (outcome > previous)
            previous = outcome;
          if (outcome > 0)
            carried++;
        end
        if (core && !apb)
          note($sformatf("%s across a %s: %0d reset starts, %0d completed normally, the rest with pslverr", kinds[kind],
                         names[write], steps + 1, carried));
        else if (apb && !core && write)
          note($sformatf("%s across a write: %0d reset starts, the write carried out in %0d", kinds[kind], steps + 1, carried));
        else
          note($sformatf("%s across a %s: %0d reset starts checked", kinds[kind], names[write], steps + 1));
      end
    end

    // The block still works
    reset_all();
    load_case("nominal");
    play_case();
    wait_drained("nominal after the sweep", 40000);
    check_model_registers("nominal after the sweep");
  endtask

  // ------------------------------------------------------------------
  // Test: malformed input
  // ------------------------------------------------------------------

  task automatic test_errors();
    int set;
    int burst;
    logic [5:0] enable;
    watchdog_ns = 900.0e3;
    reset_all();
    load_case("errors");
    set = 0;
    burst = 0;
    enable = 6'h00;
    for (int index = 0; index < case_schedule.len(); index++) begin
      if (case_schedule[index] == "T") begin
        play_tap_set(set);
        set++;
      end else begin
        play_burst(burst, $sformatf("errors burst %0d", burst));
        if (burst_soft_index[burst] >= 0) begin
          wait_drained($sformatf("errors burst %0d", burst), 40000);
          wait_idle($sformatf("errors burst %0d", burst));

          // irq follows the status bits that are enabled
          enable = 6'($urandom) | 6'h01;
          reg_write(ADDR_IRQ_ENABLE, {26'd0, enable});
          check_irq_pin($sformatf("errors burst %0d", burst));
          note($sformatf("errors burst %0d: IRQ_STATUS expected 0x%02h, DROP_COUNT %0d", burst, model_irq, model_drop_count));
          check_model_registers($sformatf("errors burst %0d", burst));
          wait_pclk(8);
          if (irq !== 1'b0)
            fail("irq still high after IRQ_STATUS was cleared");
          reg_write(ADDR_IRQ_ENABLE, 32'h0);
        end
        burst++;
      end
    end
    wait_clk(500);
    wait_idle("errors");
    check_model_registers("errors");
    check_case_end("errors");

    // A good tap set that follows one with no tap_last is dropped with it
    tap_job_set = 1;
    tap_job_no_last = 1'b1;
    tap_jobs_posted++;
    wait (tap_jobs_done == tap_jobs_posted);
    send_tap_set(6);
    model_irq[TAP_ERR] = 1'b1;
    model_tap_held = 1'b0;
    play_burst(6, "burst 6 after fourteen tap beats");
    wait_clk(300);
    check_model_registers("fourteen tap beats");

    // The next good pair still works
    play_tap_set(6);
    play_burst(6, "errors burst 6 again");
    wait_drained("errors burst 6 again", 40000);
    wait_idle("errors burst 6 again");
    check_model_registers("errors burst 6 again");
  endtask

  // ------------------------------------------------------------------
  // Test: soft-stream back-pressure
  // ------------------------------------------------------------------

  localparam int STALL_CYCLES = 10000;

  task automatic test_backpressure();
    int stalled;
    int ready_high;
    int accepted_at_stall;
    logic [31:0] data;
    watchdog_ns = 900.0e3;
    reset_all();
    gap_percent = 10;
    ready_mode = READY_LOW;

    // Nine bursts, more than the block can hold
    senders_active++;
    fork
      begin
        load_case("backtoback");
        play_case();
        load_case("nominal");
        play_case();
        senders_active--;
      end
    join_none

    // Hold the output until the input has stopped for longer than the
    // block takes to work through two bursts
    stalled = 0;
    ready_high = 0;
    while (stalled < STALL_CYCLES && $realtime < 500.0e3) begin
      @(posedge clk);
      if ((smp_valid === 1'b1 && smp_ready !== 1'b1) || (tap_valid === 1'b1 && tap_ready !== 1'b1)) begin
        stalled++;
        if (smp_ready !== 1'b0)
          ready_high++;
      end else begin
        stalled = 0;
        ready_high = 0;
      end
    end
    accepted_at_stall = bursts_accepted;
    note($sformatf("input held off after %0d whole bursts with soft_ready low", accepted_at_stall));
    if (stalled < STALL_CYCLES)
      fail("the input never stopped while the output was held");
    if (ready_high != 0)
      fail($sformatf("smp_ready high in %0d cycles while the block was full", ready_high));
    if (accepted_at_stall < 4)
      fail($sformatf("input stopped after %0d bursts, the block holds at least four", accepted_at_stall));
    if (soft_beats_seen != 0)
      fail("soft beats taken with soft_ready low");
    reg_read(ADDR_STATUS, data);
    note($sformatf("STATUS 0x%02h while full", data));
    if (data[0] !== 1'b1 || data[2:1] !== 2'b11 || data[7:6] !== 2'b11)
      fail($sformatf("STATUS 0x%08h while full, expected BUSY, both halves and both soft regions", data));

    // Long random holds until every burst is out
    ready_mode = READY_LONG;
    while (senders_active > 0)
      @(posedge clk);
    wait_drained("back-pressure", 400000);
    ready_mode = READY_HIGH;
    gap_percent = 0;
    wait_idle("back-pressure");
    check_model_registers("back-pressure");
    if (soft_beats_seen != 9 * SOFT_BEATS)
      fail($sformatf("%0d soft beats, expected %0d", soft_beats_seen, 9 * SOFT_BEATS));
  endtask

  // ------------------------------------------------------------------
  // Tests: cases played in order
  // ------------------------------------------------------------------

  task automatic do_play_checked(input string name, input int gaps, input int ready);
    int set;
    int burst;
    reset_all();
    do_load_case(name);
    gap_percent = gaps;
    ready_mode = ready;
    set = 0;
    burst = 0;

    // Drain each kept burst and check the registers before the next item
    for (int index = 0; index < case_schedule.len(); index++) begin
      if (case_schedule[index] == "T") begin
        play_tap_set(set);
        set++;
      end else begin
        play_burst(burst, $sformatf("%s burst %0d", case_name, burst));
        if (burst_soft_index[burst] >= 0) begin
          wait_drained($sformatf("%s burst %0d", case_name, burst), 40000);
          do_check_step(burst);
        end
        burst++;
      end
    end
    ready_mode = READY_HIGH;
    gap_percent = 0;
    wait_drained(name, 40000);
    do_wait_idle(name);
    do_check_case_end(name);
  endtask

  task automatic test_noise20db();
    int first;
    real means [0:1];
    real expected_means [0:1];
    watchdog_ns = 300.0e3;
    first = next_seq;
    play_checked("noise20db", 0, READY_HIGH);
    if (next_seq - first != 2)
      fail($sformatf("noise20db kept %0d bursts, expected 2", next_seq - first));
    for (int index = 0; index < 2; index++) begin
      means[index] = record_magnitude[first + index] / (3.0 * SOFT_BEATS);
      expected_means[index] = record_expected_magnitude[first + index] / (3.0 * SOFT_BEATS);
      note($sformatf("burst %0d: mean soft magnitude %0.3f, expected %0.3f", index, means[index], expected_means[index]));
    end
    if (means[1] == 0.0 || expected_means[1] == 0.0) begin
      fail("a burst has no soft magnitude");
    end else begin
      note($sformatf("magnitude ratio %0.4f, expected %0.4f", means[0] / means[1], expected_means[0] / expected_means[1]));
      if (means[0] / means[1] - expected_means[0] / expected_means[1] > 1.0e-6 ||
          expected_means[0] / expected_means[1] - means[0] / means[1] > 1.0e-6)
        fail("soft magnitude ratio differs from the expected vectors");
    end
  endtask

  task automatic test_reuse();
    watchdog_ns = 600.0e3;

    // Reuse of a slot that was never written
    play_checked("reusemiss", 0, READY_HIGH);
    check_slot_empty_others();

    // Fit, then reuse with a new channel
    play_checked("reuse", 5, READY_RANDOM);
  endtask

  // Every slot that the model holds invalid reads 0
  task automatic check_slot_empty_others();
    for (int slot = 0; slot < 5; slot++) begin
      if (!model_slot_valid[slot])
        check_slot_empty(slot, $sformatf("%s end", case_name));
    end
  endtask

  // ------------------------------------------------------------------
  // Test: every fit and bypass case back to back under random traffic
  // ------------------------------------------------------------------

  task automatic test_stress();
    string names [0:6];
    watchdog_ns = 900.0e3;
    names[0] = "nominal";
    names[1] = "fullscale";
    names[2] = "noise20db";
    names[3] = "backtoback";
    names[4] = "phasecorr";
    names[5] = "pretrain";
    names[6] = "lateecho";
    reset_all();
    gap_percent = 20;
    ready_mode = READY_RANDOM;

    // Cases that never reuse a slot keep their vectors without a reset between
    senders_active++;
    fork
      begin
        for (int index = 0; index < 7; index++) begin
          load_case(names[index]);
          play_case();
        end
        senders_active--;
      end
    join_none
    random_apb_run = 1'b1;
    fork
      random_register_reads();
    join_none
    while (senders_active > 0)
      @(posedge clk);
    wait_drained("stress", 80000);
    random_apb_run = 1'b0;
    while (random_apb_active > 0)
      @(posedge pclk);
    ready_mode = READY_HIGH;
    gap_percent = 0;
    wait_idle("stress");
    check_model_registers("stress");
    note($sformatf("%0d soft beats in %0d bursts", soft_beats_seen, next_seq));
  endtask

  // ------------------------------------------------------------------
  // Test: registers, enable, interrupt and host store reads
  // ------------------------------------------------------------------

  task automatic test_regs();
    logic [31:0] data;
    logic [63:0] word;
    logic [63:0] slot0 [0:11];
    logic [63:0] slot1_reads [$];
    int slot1_words [$];
    bit seen;
    int waited;
    logic [11:0] bad_addresses [0:8];
    logic [11:0] read_only [0:8];
    watchdog_ns = 600.0e3;
    reset_all();

    // Reset values and address decoding
    check_reset_values(1'b1, "after reset");
    for (int offset = 1; offset < 4; offset++)
      reg_check(ADDR_ID + 12'(offset), ID_VALUE, 32'hFFFF_FFFF, "ID with address bits 1:0 set");
    bad_addresses[0] = 12'h028;
    bad_addresses[1] = 12'h024;
    bad_addresses[2] = 12'h100;
    bad_addresses[3] = 12'h7FC;
    bad_addresses[4] = 12'hA00;
    bad_addresses[5] = 12'hFFC;
    bad_addresses[6] = 12'h02C;
    bad_addresses[7] = 12'h030;
    bad_addresses[8] = 12'hA04;
    for (int index = 0; index < 9; index++) begin
      reg_expect_error(1'b0, bad_addresses[index]);
      reg_expect_error(1'b1, bad_addresses[index]);
    end
    read_only[0] = ADDR_ID;
    read_only[1] = ADDR_STATUS;
    read_only[2] = ADDR_BURST_COUNT;
    read_only[3] = ADDR_DROP_COUNT;
    read_only[4] = ADDR_SLOT_VALID;
    read_only[5] = ADDR_STORE + 12'h0A8;
    read_only[6] = ADDR_STORE + 12'h004;
    read_only[7] = ADDR_STORE + 12'h00C;
    read_only[8] = ADDR_STORE + 12'h010;
    for (int index = 0; index < 9; index++)
      reg_expect_error(1'b1, read_only[index]);
    check_reset_values(1'b1, "after rejected accesses");

    // IRQ_SET reads 0 and sets the status bits
    for (int offset = 0; offset < 4; offset++)
      reg_check(ADDR_IRQ_SET + 12'(offset), 32'h0, 32'hFFFF_FFFF, "IRQ_SET");
    reg_write(ADDR_IRQ_SET, 32'hFFFF_FFFF);
    reg_check(ADDR_IRQ_STATUS, {26'd0, IRQ_ALL}, 32'hFFFF_FFFF, "IRQ_STATUS after writing ones to IRQ_SET");
    reg_check(ADDR_IRQ_SET, 32'h0, 32'hFFFF_FFFF, "IRQ_SET with every status bit set");
    reg_write(ADDR_IRQ_STATUS, {26'd0, IRQ_ALL});
    model_irq = 6'd0;
    check_reset_values(1'b1, "after IRQ_SET");
    note("reset values and address decoding checked");

    // Read-write bits
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_check(ADDR_IRQ_ENABLE, 32'h3F, 32'h3F, "IRQ_ENABLE all ones");
    reg_write(ADDR_IRQ_ENABLE + 12'h003, 32'h0000_0015);
    reg_check(ADDR_IRQ_ENABLE, 32'h15, 32'hFFFF_FFFF, "IRQ_ENABLE written at 0x013");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_check(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after writing ones");

    // Every slot is invalid after reset
    for (int slot = 0; slot < 5; slot++)
      check_slot_empty(slot, "after reset");

    // Streams stop while ENABLE is 0
    reg_write(ADDR_CTRL, 32'h0);
    reg_check(ADDR_CTRL, 32'h0, 32'h1, "CTRL after writing 0");
    load_case("nominal");
    @(posedge clk);
    #(DRIVE_DELAY_NS);
    tap_data = tap_mem[tap_set_first[0]][47:0];
    tap_last = 1'b0;
    tap_valid = 1'b1;
    waited = 0;
    repeat (300) begin
      @(posedge clk);
      if (tap_ready !== 1'b0 || smp_ready !== 1'b0)
        waited++;
    end
    #(DRIVE_DELAY_NS);
    tap_valid = 1'b0;
    if (waited != 0)
      fail($sformatf("ready high in %0d cycles while CTRL.ENABLE is 0", waited));
    reg_write(ADDR_CTRL, 32'h1);
    reg_check(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after writing 1");
    play_tap_set(0);
    play_burst(0, "nominal burst 0");

    // A burst already taken completes with ENABLE at 0
    reg_write(ADDR_CTRL, 32'h0);
    wait_drained("burst 0 with ENABLE at 0", 20000);
    wait_idle("burst 0");
    reg_check(ADDR_BURST_COUNT, 32'd1, 32'hFFFF_FFFF, "BURST_COUNT");
    reg_check(ADDR_SLOT_VALID, 32'h1, 32'hFFFF_FFFF, "SLOT_VALID");

    // DONE, W1C and the irq pin
    reg_check(ADDR_IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "IRQ_STATUS after a burst");
    check_irq_pin("DONE disabled");
    reg_write(ADDR_IRQ_ENABLE, 32'h3E);
    check_irq_pin("other bits enabled");
    reg_write(ADDR_IRQ_ENABLE, 32'h01);
    check_irq_pin("DONE enabled");
    if (irq !== 1'b1)
      fail("irq low with DONE set and enabled");
    reg_write(ADDR_IRQ_STATUS, 32'h3E);
    reg_check(ADDR_IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "IRQ_STATUS after clearing other bits");
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    reg_check(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after clearing DONE");
    check_irq_pin("DONE cleared");
    if (irq !== 1'b0)
      fail("irq high after DONE was cleared");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    model_irq = 6'd0;
    note("enable, W1C and irq checked");

    // Slot 0 record, the unused words and the other slots
    read_slot_record(0);
    check_record_format(0, "slot 0");
    for (int index = 0; index < 12; index++) begin
      slot0[index] = record_words[index];
      if (record_words[index] !== case_store[index])
        fail($sformatf("slot 0 word %0d reads 0x%016h, expected 0x%016h", index, record_words[index], case_store[index]));
    end
    for (int index = 60; index < 64; index++) begin
      read_store_word(index, word);
      if (word !== 64'd0)
        fail($sformatf("store word %0d reads 0x%016h", index, word));
    end
    for (int slot = 1; slot < 5; slot++)
      check_slot_empty(slot, "after burst 0");

    // Host reads while the fit uses the store
    reg_write(ADDR_CTRL, 32'h1);
    senders_active++;
    fork
      begin
        play_tap_set(1);
        play_burst(1, "nominal burst 1");
        senders_active--;
      end
    join_none
    wait_status_bit(3, 20000, seen);
    if (!seen)
      fail("STATUS never showed the fit");
    waited = 0;
    while (record_received[(next_seq - 1) % MAX_RECORDS] == 0 && waited < 40) begin
      for (int index = 0; index < 12; index += 3) begin
        read_store_word(index, word);
        if (word !== slot0[index])
          fail($sformatf("slot 0 word %0d read 0x%016h during a fit, 0x%016h before", index, word, slot0[index]));
        read_store_word(12 + index, word);
        slot1_reads.push_back(word);
        slot1_words.push_back(index);
      end
      waited++;
    end
    note($sformatf("%0d store reads during the fit and trellis of burst 1", 8 * waited));
    wait_drained("burst 1", 20000);
    wait_idle("burst 1");
    read_slot_record(1);
    check_record_format(1, "slot 1");
    for (int index = 0; index < 12; index++) begin
      if (record_words[index] !== case_store[12 + index])
        fail($sformatf("slot 1 word %0d reads 0x%016h, expected 0x%016h", index, record_words[index], case_store[12 + index]));
    end
    while (slot1_reads.size() > 0) begin
      word = slot1_reads.pop_front();
      waited = slot1_words.pop_front();
      if (word !== 64'd0 && word !== record_words[waited])
        fail($sformatf("slot 1 word %0d read 0x%016h during its fit, neither 0 nor 0x%016h", waited, word, record_words[waited]));
    end
    reg_check(ADDR_SLOT_VALID, 32'h3, 32'hFFFF_FFFF, "SLOT_VALID after burst 1");

    // The read after burst 0 cleared the count
    reg_check(ADDR_BURST_COUNT, 32'd1, 32'hFFFF_FFFF, "BURST_COUNT after burst 1");
    reg_check(ADDR_DROP_COUNT, 32'd0, 32'hFFFF_FFFF, "DROP_COUNT after burst 1");

    // rst_n clears every slot
    assert_core_reset();
    #(core_reset_ns);
    stream_abort = 1'b0;
    release_core_reset();
    wait_pclk(8);
    check_reset_values(1'b1, "after rst_n");
    check_slot_empty(0, "after rst_n");
    check_slot_empty(1, "after rst_n");
  endtask

  // ------------------------------------------------------------------
  // Test: read-clear counters, IRQ_SET and ID
  // ------------------------------------------------------------------

  // Sample beats with smp_last and no tap set held are orphan bursts of one
  // beat each, dropped at once with ORPHAN. The sample sender must be idle.
  task automatic send_orphans(input int count);
    if (count <= 0)
      return;
    #(DRIVE_DELAY_NS);
    smp_data = 48'd0;
    smp_last = 1'b1;
    smp_valid = 1'b1;
    for (int sent = 0; sent < count;) begin
      @(posedge clk);
      if (smp_ready === 1'b1)
        sent++;
    end
    #(DRIVE_DELAY_NS);
    smp_valid = 1'b0;
    smp_last = 1'b0;
    model_drop_count += count;
    model_irq[ORPHAN] = 1'b1;
  endtask

  // Wait for a pclk edge at the clk phase of the first step, so that every
  // step of a sweep sees the same clock crossing
  real sweep_phase;
  int sweep_steps;
  int drop_read_crossing;

  task automatic align_sweep();
    real phase;
    real offset;
    for (int edges = 0; edges < 64; edges++) begin
      @(posedge pclk);
      phase = $realtime - period_ns * $floor($realtime / period_ns);
      if (sweep_phase < 0.0)
        sweep_phase = phase;
      offset = phase - sweep_phase;
      if (offset > period_ns / 2.0)
        offset -= period_ns;
      if (offset < -period_ns / 2.0)
        offset += period_ns;
      if (offset < 0.01 && offset > -0.01)
        break;
    end
    #(0.5);
  endtask

  task automatic clear_irq_status();
    reg_write(ADDR_IRQ_STATUS, {26'd0, IRQ_ALL});
    model_irq = 6'd0;
    model_irq_free = 6'd0;
  endtask

  // IRQ_SET on each bit, the irq pin, bits 31:6 and the order of accesses
  task automatic check_irq_set();
    logic [31:0] data;
    bit error;
    bit cut;
    for (int index = 0; index < 6; index++) begin
      reg_write(ADDR_IRQ_ENABLE, 32'(1 << index));
      reg_write(ADDR_IRQ_SET, 32'(1 << index));
      reg_check(ADDR_IRQ_STATUS, 32'(1 << index), 32'hFFFF_FFFF, $sformatf("IRQ_STATUS after IRQ_SET bit %0d", index));
      wait_pclk(8);
      if (irq !== 1'b1)
        fail($sformatf("irq %b after IRQ_SET of enabled bit %0d", irq, index));
      reg_write(ADDR_IRQ_ENABLE, 32'(~(1 << index) & 6'h3F));
      wait_pclk(8);
      if (irq !== 1'b0)
        fail($sformatf("irq %b with bit %0d set and every other bit enabled", irq, index));
      reg_write(ADDR_IRQ_ENABLE, 32'(1 << index));
      reg_write(ADDR_IRQ_STATUS, 32'(1 << index));
      reg_check(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, $sformatf("IRQ_STATUS after clearing bit %0d", index));
      wait_pclk(8);
      if (irq !== 1'b0)
        fail($sformatf("irq %b after bit %0d was cleared", irq, index));
    end
    model_irq = 6'd0;

    // Bits 31:6 are ignored and a set adds to the bits already set
    reg_write(ADDR_IRQ_ENABLE, {26'd0, IRQ_ALL});
    reg_write(ADDR_IRQ_SET, 32'hFFFF_FFC0);
    reg_check(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after IRQ_SET of bits 31:6");
    wait_pclk(8);
    if (irq !== 1'b0)
      fail("irq high after IRQ_SET of bits 31:6");
    reg_write(ADDR_IRQ_SET, 32'h0000_0001);
    reg_write(ADDR_IRQ_SET + 12'h003, 32'h8000_0022);
    reg_write(ADDR_IRQ_SET, 32'h0);
    reg_check(ADDR_IRQ_STATUS, 32'h23, 32'hFFFF_FFFF, "IRQ_STATUS after three IRQ_SET writes");

    // A read of IRQ_SET sets nothing, whatever apb_pwdata shows
    apb_transfer(1'b0, ADDR_IRQ_SET, 32'hFFFF_FFFF, 1'b0, data, error, cut);
    if (error || cut || data !== 32'h0)
      fail($sformatf("read of IRQ_SET with apb_pwdata all ones: 0x%08h, pslverr %b", data, error));
    reg_check(ADDR_IRQ_STATUS, 32'h23, 32'hFFFF_FFFF, "IRQ_STATUS after a read of IRQ_SET");
    reg_check(ADDR_IRQ_ENABLE, {26'd0, IRQ_ALL}, 32'hFFFF_FFFF, "IRQ_ENABLE after IRQ_SET writes");
    reg_check(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after IRQ_SET writes");
    check_irq_pin("IRQ_SET 0x23");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    clear_irq_status();

    // A set and a clear take effect in the order of the accesses
    for (int round = 0; round < 4; round++) begin
      reg_write(ADDR_IRQ_SET, 32'h08);
      reg_write(ADDR_IRQ_STATUS, 32'h08);
      reg_check(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after a set, then a clear");
      reg_write(ADDR_IRQ_STATUS, 32'h08);
      reg_write(ADDR_IRQ_SET, 32'h08);
      reg_check(ADDR_IRQ_STATUS, 32'h08, 32'hFFFF_FFFF, "IRQ_STATUS after a clear, then a set");
      clear_irq_status();
    end

    // Unlisted addresses next to IRQ_SET still fail and change nothing
    reg_write(ADDR_IRQ_SET, 32'h04);
    for (int index = 0; index < 4; index++) begin
      for (int write = 0; write < 2; write++) begin
        apb_transfer(write[0], 12'h024 + 12'(8 * index * index), 32'hFFFF_FFFF, 1'b0, data, error, cut);
        if (!error || cut || data !== 32'h0)
          fail($sformatf("%s of 0x%03h: pslverr %b, prdata 0x%08h", pick(write[0], "write", "read"),
                         12'h024 + 12'(8 * index * index), error, data));
      end
    end
    reg_check(ADDR_IRQ_STATUS, 32'h04, 32'hFFFF_FFFF, "IRQ_STATUS after writes to unlisted addresses");
    clear_irq_status();
    note("IRQ_SET on each bit, bits 31:6, order against clears and the unlisted addresses checked");
  endtask

  // Counts by interval, and every other access leaves both counts
  task automatic check_counter_intervals();
    logic [31:0] data;
    bit error;
    bit cut;
    send_orphans(5);
    wait_clk(8);
    reg_check(ADDR_DROP_COUNT, 32'd5, 32'hFFFF_FFFF, "DROP_COUNT after five drops");
    reg_check(ADDR_DROP_COUNT, 32'd0, 32'hFFFF_FFFF, "DROP_COUNT read again");
    send_orphans(2);
    wait_clk(8);
    reg_check(ADDR_DROP_COUNT, 32'd2, 32'hFFFF_FFFF, "DROP_COUNT after two more drops");

    // One burst and three drops, then every other address
    load_case("nominal");
    play_tap_set(0);
    play_burst(0, "nominal burst 0");
    wait_drained("nominal burst 0", 20000);
    wait_idle("nominal burst 0");
    send_orphans(3);
    wait_clk(8);
    for (int index = 0; index < 9; index++) begin
      if (index != 5 && index != 6)
        reg_read(12'(4 * index), data);
    end
    for (int index = 0; index < 128; index++)
      reg_read(ADDR_STORE + 12'(4 * index), data);
    apb_transfer(1'b0, 12'h024, 32'd0, 1'b0, data, error, cut);
    reg_expect_error(1'b1, ADDR_BURST_COUNT);
    reg_expect_error(1'b1, ADDR_DROP_COUNT);
    reg_check(ADDR_DROP_COUNT, 32'd3, 32'hFFFF_FFFF, "DROP_COUNT after reads of every other address");
    reg_check(ADDR_BURST_COUNT, 32'd1, 32'hFFFF_FFFF, "BURST_COUNT after reads of every other address");
    reg_check(ADDR_BURST_COUNT, 32'd0, 32'hFFFF_FFFF, "BURST_COUNT read again");
    reg_check(ADDR_DROP_COUNT, 32'd0, 32'hFFFF_FFFF, "DROP_COUNT read again");
    check_model_registers("counter intervals");
    note("counter intervals checked, with reads of every other address between");
  endtask

  // A DROP_COUNT read swept over one drop, one clk cycle later at each
  // step. No step may lose the drop or count it twice, and the sweep must
  // pass from drops before the read to drops after it.
  task automatic sweep_drop_read();
    logic [31:0] first;
    logic [31:0] second;
    bit error;
    bit cut;
    int earlier;
    int crossing;
    earlier = 0;
    crossing = -1;
    for (int step = 0; step < sweep_steps; step++) begin
      align_sweep();
      fork
        apb_transfer(1'b0, ADDR_DROP_COUNT, 32'd0, 1'b0, first, error, cut);
        begin
          repeat (step) @(posedge clk);
          send_orphans(1);
        end
      join
      wait_clk(8);
      reg_read(ADDR_DROP_COUNT, second);
      if (error || cut || first > 1 || first + second != 1)
        fail($sformatf("drop %0d clk cycles into a DROP_COUNT read: reads %0d, then %0d", step, first, second));
      if (first == 1 && crossing >= 0)
        fail($sformatf("drop at step %0d counted before the read, after a drop at step %0d was not", step, crossing));
      if (first == 0 && crossing < 0)
        crossing = step;
      if (first == 1)
        earlier++;
    end
    if (earlier == 0 || crossing < 0)
      fail($sformatf("the DROP_COUNT sweep did not cross the read (%0d of %0d drops before it)", earlier, sweep_steps));
    drop_read_crossing = crossing;
    note($sformatf("DROP_COUNT read swept over a drop: %0d steps, the drop counts into the next interval from step %0d",
                   sweep_steps, crossing));
  endtask

  // A clear, an IRQ_SET of another bit and an IRQ_SET of the same bit, each
  // swept over the ORPHAN event as the read above
  task automatic sweep_irq_writes();
    string names [0:2];
    logic [31:0] wdata [0:2];
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    bit error;
    bit cut;
    int crossing;
    names[0] = "clear of ORPHAN";
    names[1] = "IRQ_SET of DONE";
    names[2] = "IRQ_SET of ORPHAN";
    wdata[0] = 32'(1 << ORPHAN);
    wdata[1] = 32'(1 << DONE);
    wdata[2] = 32'(1 << ORPHAN);
    for (int kind = 0; kind < 3; kind++) begin
      crossing = -1;
      address = kind == 0 ? ADDR_IRQ_STATUS : ADDR_IRQ_SET;
      for (int step = 0; step < sweep_steps; step++) begin
        clear_irq_status();
        align_sweep();
        fork
          apb_transfer(1'b1, address, wdata[kind], 1'b0, data, error, cut);
          begin
            repeat (step) @(posedge clk);
            send_orphans(1);
          end
        join
        wait_clk(8);
        reg_read(ADDR_IRQ_STATUS, data);
        if (error || cut)
          fail($sformatf("%s at step %0d: pslverr %b, cut %b", names[kind], step, error, cut));
        if (kind == 0) begin
          if (data !== 32'h0 && data !== 32'(1 << ORPHAN))
            fail($sformatf("%s with an ORPHAN event at step %0d: IRQ_STATUS 0x%02h", names[kind], step, data));
          if (data === 32'h0 && crossing >= 0)
            fail($sformatf("%s removed an ORPHAN event at step %0d, after it kept one at step %0d", names[kind], step,
                           crossing));
          if (data !== 32'h0 && crossing < 0)
            crossing = step;
        end else begin
          expected = wdata[kind] | 32'(1 << ORPHAN);
          if (data !== expected)
            fail($sformatf("%s with an ORPHAN event at step %0d: IRQ_STATUS 0x%02h, expected 0x%02h", names[kind], step,
                           data, expected));
        end
      end
      if (kind == 0 && crossing <= 0)
        fail($sformatf("the clear sweep did not cross the write (first kept event at step %0d)", crossing));

      // An orphan burst sets ORPHAN and counts in DROP_COUNT in one clk
      // cycle, and a read and a write reach the registers equally late, so
      // the clear and the DROP_COUNT read cross the event at the same step.
      // A clear that beats the event in its cycle, or a read that takes the
      // event of its own cycle, moves one of the two by a step.
      if (kind == 0 && crossing != drop_read_crossing)
        fail($sformatf("the event stays after a clear from step %0d, but counts after a DROP_COUNT read from step %0d",
                       crossing, drop_read_crossing));
      if (kind == 0)
        note($sformatf("%s swept over the event: the event stays from step %0d of %0d", names[kind], crossing, sweep_steps));
      else
        note($sformatf("%s swept over the event: both bits set at every one of %0d steps", names[kind], sweep_steps));
    end
    clear_irq_status();
    reg_check(ADDR_DROP_COUNT, 32'(3 * sweep_steps), 32'hFFFF_FFFF, "DROP_COUNT after the status sweeps");
  endtask

  // A BURST_COUNT read swept over the last soft beat of a burst, which
  // soft_ready holds back until the step's cycle
  task automatic sweep_burst_read();
    logic [31:0] first;
    logic [31:0] second;
    bit error;
    bit cut;
    int first_seq;
    int seq;
    int waited;
    int earlier;
    int crossing;
    load_case("nominal");
    ready_allow = 0;
    ready_mode = READY_COUNT;
    first_seq = next_seq;
    senders_active++;
    fork
      begin
        for (int point = 0; point < sweep_steps; point++) begin
          play_tap_set(point % 3);
          play_burst(point % 3, $sformatf("nominal burst %0d at step %0d", point % 3, point));
        end
        senders_active--;
      end
    join_none
    earlier = 0;
    crossing = -1;
    for (int step = 0; step < sweep_steps; step++) begin
      seq = (first_seq + step) % MAX_RECORDS;

      // Let every beat but the last out
      ready_allow = SOFT_BEATS - 1;
      waited = 0;
      while (!(next_seq > first_seq + step && record_received[seq] == SOFT_BEATS - 1 && soft_valid === 1'b1) &&
             waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 20000) begin
        fail($sformatf("burst at step %0d never reached its last soft beat", step));
        break;
      end

      align_sweep();
      fork
        apb_transfer(1'b0, ADDR_BURST_COUNT, 32'd0, 1'b0, first, error, cut);
        begin
          repeat (step) @(posedge clk);
          #(DRIVE_DELAY_NS);
          ready_allow = 1;
        end
      join
      while (!record_done[seq] && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      wait_clk(8);
      reg_read(ADDR_BURST_COUNT, second);
      if (error || cut || first > 1 || first + second != 1)
        fail($sformatf("last soft beat %0d clk cycles into a BURST_COUNT read: reads %0d, then %0d", step, first, second));
      if (first == 1 && crossing >= 0)
        fail($sformatf("burst at step %0d counted before the read, after the burst at step %0d was not", step, crossing));
      if (first == 0 && crossing < 0)
        crossing = step;
      if (first == 1)
        earlier++;
    end
    ready_mode = READY_HIGH;
    while (senders_active > 0)
      @(posedge clk);
    wait_drained("BURST_COUNT sweep", 20000);
    if (earlier == 0 || crossing < 0)
      fail($sformatf("the BURST_COUNT sweep did not cross the read (%0d of %0d bursts before it)", earlier, sweep_steps));
    note($sformatf("BURST_COUNT read swept over a last soft beat: %0d steps, the burst counts into the next interval from step %0d",
                   sweep_steps, crossing));
  endtask

  // A DROP_COUNT read cut by presetn: until the request reaches the core
  // the count stays, after that the read is carried out and the count is lost
  task automatic sweep_presetn_read();
    logic [31:0] data;
    logic [31:0] after;
    bit error;
    bit cut;
    bit carried;
    int steps;
    int cuts;
    int first_carried;
    steps = 2 * (apb_latency + 2);
    cuts = 0;
    first_carried = -1;
    for (int step = 0; step < steps; step++) begin
      send_orphans(2);
      wait_clk(8);
      wait_pclk(4);
      fork
        apb_transfer(1'b0, ADDR_DROP_COUNT, 32'd0, 1'b0, data, error, cut);
        begin
          @(apb_setup);
          #(step * PCLK_PERIOD_NS / 2.0 + 0.3);
          assert_apb_reset();
          #(apb_reset_ns);
          presetn = 1'b1;
        end
      join
      wait_pclk(2);
      reg_read(ADDR_DROP_COUNT, after);
      if (cut) begin
        cuts++;
        carried = after === 32'd0;
        if (after !== 32'd0 && after !== 32'd2)
          fail($sformatf("DROP_COUNT read cut at step %0d: the next read gives %0d, neither 2 nor 0", step, after));
      end else begin
        carried = 1'b1;
        if (error || data !== 32'd2 || after !== 32'd0)
          fail($sformatf("DROP_COUNT read past presetn at step %0d: %0d (pslverr %b), then %0d", step, data, error, after));
      end
      if (!carried && first_carried >= 0)
        fail($sformatf("DROP_COUNT read cut at step %0d was not carried out, the cut at step %0d was", step, first_carried));
      if (carried && first_carried < 0)
        first_carried = step;
    end
    if (first_carried <= 0)
      fail($sformatf("presetn sweep: the first carried read is at step %0d", first_carried));
    note($sformatf("presetn across a DROP_COUNT read: %0d of %0d steps cut, reads carried out from step %0d", cuts, steps,
                   first_carried));
  endtask

  task automatic test_irq_set_counters();
    logic [31:0] data;
    watchdog_ns = $realtime + 4.0e6;
    reset_all();

    // ID, and the length of one read for the sweeps
    reg_check(ADDR_ID, 32'h4D51_0200, 32'hFFFF_FFFF, "ID");
    reg_expect_error(1'b1, ADDR_ID);
    reg_check(ADDR_ID + 12'h002, 32'h4D51_0200, 32'hFFFF_FFFF, "ID after a write");
    sweep_steps = $rtoi((apb_latency + 3) * PCLK_PERIOD_NS / period_ns) + 2;
    sweep_phase = -1.0;
    note($sformatf("ID checked; a read takes %0d pclk cycles, sweeps take %0d steps", apb_latency + 1, sweep_steps));

    check_irq_set();
    check_counter_intervals();
    sweep_drop_read();
    sweep_irq_writes();
    sweep_burst_read();

    // Wrap at the 65,536th drop of one interval
    send_orphans(65535);
    wait_clk(8);
    reg_check(ADDR_DROP_COUNT, 32'hFFFF, 32'hFFFF_FFFF, "DROP_COUNT after 65,535 drops");
    send_orphans(65537);
    wait_clk(8);
    reg_check(ADDR_DROP_COUNT, 32'h1, 32'hFFFF_FFFF, "DROP_COUNT after 65,537 drops");
    wait_idle("after the sweeps");
    check_model_registers("after the sweeps");
    note("DROP_COUNT wraps at the 65,536th drop");

    sweep_presetn_read();

    // rst_n clears both counters and IRQ_SET's bits
    reset_all();
    load_case("nominal");
    play_tap_set(0);
    play_burst(0, "nominal burst 0 before rst_n");
    wait_drained("nominal burst 0 before rst_n", 20000);
    wait_idle("before rst_n");
    send_orphans(3);
    reg_write(ADDR_IRQ_SET, {26'd0, IRQ_ALL});
    wait_clk(8);
    #(0.3);
    assert_core_reset();
    #(core_reset_ns);
    stream_abort = 1'b0;
    release_core_reset();
    wait_pclk(8);
    check_reset_values(1'b1, "after rst_n");
    reg_check(ADDR_IRQ_SET, 32'h0, 32'hFFFF_FFFF, "IRQ_SET after rst_n");
    note("rst_n cleared both counters and the bits that IRQ_SET set");
  endtask

  // ------------------------------------------------------------------
  // Test: STATUS across the hand-over from the traceback to the soft output
  // ------------------------------------------------------------------

  // Interface specification, section Registers: BUSY stays set while a burst
  // is in the block, and from the traceback until its region drains either
  // bit 5 or the region's bit of 7:6 is set. A first burst into an idle block
  // is watched by STATUS reads back to back; the last read with bit 5 set and
  // the next one bound the hand-over. Each later burst of the sweep starts one
  // clk cycle later than the one before, against a read whose setup phase
  // begins on the same pclk edge as that next read, so the reads of the sweep
  // sample STATUS on consecutive clk cycles across the hand-over, the cycle
  // after the traceback's last write included.
  task automatic handover_burst(input int delay, input string label, output real start_ns);
    wait_drained({label, ": before"}, 20000);
    do_wait_idle({label, ": before"});
    play_tap_set(0);
    align_sweep();
    start_ns = $realtime;
    repeat (delay + 1) @(posedge clk);
    fork
      play_burst(0, label);
    join_none
  endtask

  function automatic bit handover_ok(input logic [31:0] data);
    return data[0] === 1'b1 && (data[5] === 1'b1 || data[7:6] != 2'b00) && data[31:8] === 24'd0;
  endfunction

  task automatic test_status_handover();
    logic [31:0] data;
    logic [31:0] values [$];
    real setups [$];
    real start_ns;
    real last_busy_ns;
    real next_ns;
    bit error;
    bit cut;
    bit seen_traceback;
    bit seen_region;
    int steps;
    int zeros;
    watchdog_ns = $realtime + 1.5e6;
    reset_all();
    load_case("nominal");
    sweep_phase = -1.0;

    // Bound the hand-over with reads back to back
    handover_burst(0, "status hand-over: first burst", start_ns);
    data = 32'd0;
    while (data[5] !== 1'b1 && $realtime < watchdog_ns)
      reg_read(ADDR_STATUS, data);
    while (data[5] === 1'b1 && $realtime < watchdog_ns) begin
      last_busy_ns = apb_setup_ps / 1000.0 - start_ns;
      reg_read(ADDR_STATUS, data);
      if (!handover_ok(data))
        fail($sformatf("status hand-over: STATUS reads 0x%02h while the burst's soft beats are still to come", data));
    end
    next_ns = apb_setup_ps / 1000.0 - start_ns;
    steps = $rtoi((next_ns - last_busy_ns) / period_ns) + 3;
    note($sformatf("status hand-over: bit 5 read set from a setup phase at %0.1f ns and clear from %0.1f ns; %0d steps",
                   last_busy_ns, next_ns, steps));

    // One read a burst, the burst one clk cycle later at each step
    seen_traceback = 1'b0;
    seen_region = 1'b0;
    zeros = 0;
    for (int step = 0; step < steps; step++) begin
      handover_burst(step, $sformatf("status hand-over: step %0d", step), start_ns);
      #(next_ns - 11.0 - ($realtime - start_ns));
      apb_transfer(1'b0, ADDR_STATUS, 32'd0, 1'b0, data, error, cut);
      if (error || cut)
        fail($sformatf("status hand-over step %0d: STATUS read with pslverr %b, cut %b", step, error, cut));
      values.push_back(data);
      if (!handover_ok(data)) begin
        zeros++;
        fail($sformatf("status hand-over step %0d: STATUS reads 0x%02h while the burst's soft beats are still to come",
                       step, data));
      end
      if (data[5] === 1'b1)
        seen_traceback = 1'b1;
      else if (data[7:6] != 2'b00)
        seen_region = 1'b1;
    end
    wait_drained("status hand-over: last step", 20000);
    do_wait_idle("status hand-over: end");
    if (!seen_traceback || !seen_region)
      fail($sformatf("status hand-over: the sweep did not cross the hand-over (traceback seen %b, region seen %b)",
                     seen_traceback, seen_region));
    note($sformatf("status hand-over: %0d reads on consecutive clk cycles, %0d without the burst", steps, zeros));
    for (int step = 0; step < steps; step++)
      note($sformatf("status hand-over step %0d: STATUS 0x%02h", step, values[step]));
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  initial begin
    int first;
    rst_n = 1'b1;
    presetn = 1'b1;
    smp_valid = 1'b0;
    smp_data = 48'd0;
    smp_last = 1'b0;
    tap_valid = 1'b0;
    tap_data = 48'd0;
    tap_last = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    error_count = 0;
    monitors_armed = 1'b0;
    stream_abort = 1'b0;
    gap_percent = 0;
    senders_active = 0;
    samples_accepted = 0;
    bursts_accepted = 0;
    next_seq = 0;
    out_seq = 0;
    soft_beats_seen = 0;
    soft_held = 1'b0;
    soft_held_data = 24'd0;
    soft_held_last = 1'b0;
    core_reset_seen = 1'b0;
    apb_reset_seen = 1'b0;
    soft_ready = 1'b1;
    ready_mode = READY_HIGH;
    ready_hold = 0;
    ready_allow = 0;
    apb_cut = 1'b0;
    apb_latency = 0;
    random_apb_run = 1'b0;
    random_apb_active = 0;
    irq_history = 32'd0;
    burst_count_read = 0;
    drop_count_read = 0;
    burst_count_history = 0;
    drop_count_history = 0;
    counts_lost = 1'b0;
    for (int slot = 0; slot < 5; slot++)
      slot_snapshot_valid[slot] = 1'b0;
    model_reset();

    // Registers and their reset values
    reset_address[0] = ADDR_ID;
    reset_address[1] = ADDR_CTRL;
    reset_address[2] = ADDR_STATUS;
    reset_address[3] = ADDR_IRQ_STATUS;
    reset_address[4] = ADDR_IRQ_ENABLE;
    reset_address[5] = ADDR_BURST_COUNT;
    reset_address[6] = ADDR_DROP_COUNT;
    reset_address[7] = ADDR_SLOT_VALID;
    reset_name[0] = "ID";
    reset_name[1] = "CTRL";
    reset_name[2] = "STATUS";
    reset_name[3] = "IRQ_STATUS";
    reset_name[4] = "IRQ_ENABLE";
    reset_name[5] = "BURST_COUNT";
    reset_name[6] = "DROP_COUNT";
    reset_name[7] = "SLOT_VALID";
    for (int index = 0; index < 8; index++)
      reset_value[index] = 32'd0;
    reset_value[0] = ID_VALUE;
    reset_value[1] = 32'h1;

    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    #(0.1);
    core_reset_ns = 12.0 * period_ns > 4.0 * PCLK_PERIOD_NS ? 12.0 * period_ns : 4.0 * PCLK_PERIOD_NS;
    apb_reset_ns = 4.0 * PCLK_PERIOD_NS;
    note($sformatf("test %s, seed %0d, clk %0.2f ns, pclk %0.2f ns", test_list, seed, period_ns, PCLK_PERIOD_NS));

    // Run the tests that +test lists, separated by commas, in turn
    first = 0;
    for (int index = 0; index <= test_list.len(); index++) begin
      if (index == test_list.len() || test_list[index] == ",") begin
        test_name = test_list.substr(first, index - 1);
        run_test();
        first = index + 1;
      end
    end

    wait_clk(50);
    if (expect_beats.size() != 0)
      fail($sformatf("%0d soft beats never arrived", expect_beats.size()));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_list);
    end
    $finish;
  end

  task automatic run_test();
    note($sformatf("starting test %s", test_name));
    case (test_name)
      "workload": test_workload();
      "rst_core": test_rst_core();
      "rst_apb": test_rst_apb();
      "rst_min": test_rst_min();
      "errors": test_errors();
      "backpressure": test_backpressure();
      "fullscale": begin
        watchdog_ns = 500.0e3;
        play_checked("fullscale", 0, READY_HIGH);
        play_checked("impulse", 0, READY_HIGH);
        play_checked("corners", 0, READY_HIGH);
      end
      "noise20db": test_noise20db();
      "phasecorr": begin
        watchdog_ns = 600.0e3;
        play_checked("phasecorr", 10, READY_RANDOM);
        play_checked("pretrain", 0, READY_HIGH);
        play_checked("lateecho", 0, READY_HIGH);
      end
      "stress": test_stress();
      "reuse": test_reuse();
      "regs": test_regs();
      "irq_set_counters": test_irq_set_counters();
      "status_handover": test_status_handover();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

endmodule
