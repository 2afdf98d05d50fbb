// APB bridge and register bench

module eq_apb_bridge_tb;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        core_rst_n;
  logic        apb_rst_n;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        req;
  logic [11:0] hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        ack;
  logic [31:0] resp_rdata;
  logic        resp_err;
  logic        irq_level;
  logic        enable;
  logic [7:0]  status = 8'hA5;
  logic [6:0]  event_drive = '0;
  logic        collide = 1'b0;
  logic        ev_orphan;
  logic [4:0]  slot_valid = 5'b10101;
  logic        host_req;
  logic [5:0]  host_addr;
  logic        host_ack = 1'b0;
  logic [63:0] host_rdata = '0;
  int          store_delay = 2;
  int          store_count = 0;
  logic        store_busy = 1'b0;
  int          serves = 0;
  logic        ack_seen = 1'b0;
  int          errors = 0;

  eq_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  eq_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (1'b0),
    .rst_out_n (apb_rst_n)
  );

  eq_apb_bridge u_bridge (
    .pclk        (pclk),
    .presetn     (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .req         (req),
    .hold_addr   (hold_addr),
    .hold_write  (hold_write),
    .hold_wdata  (hold_wdata),
    .ack         (ack),
    .resp_rdata  (resp_rdata),
    .resp_err    (resp_err),
    .irq_level   (irq_level),
    .core_rst_n  (core_rst_n)
  );

  // Let an event meet a register write in the same cycle on demand
  assign ev_orphan = event_drive[4] | (collide & u_regs.register_write);

  eq_regs u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .req           (req),
    .hold_addr     (hold_addr),
    .hold_write    (hold_write),
    .hold_wdata    (hold_wdata),
    .ack           (ack),
    .resp_rdata    (resp_rdata),
    .resp_err      (resp_err),
    .irq_level     (irq_level),
    .enable        (enable),
    .status        (status),
    .ev_done       (event_drive[0]),
    .ev_len_err    (event_drive[1]),
    .ev_desc_err   (event_drive[2]),
    .ev_tap_err    (event_drive[3]),
    .ev_orphan     (ev_orphan),
    .ev_reuse_miss (event_drive[5]),
    .ev_drop       (event_drive[6]),
    .slot_valid    (slot_valid),
    .host_req      (host_req),
    .host_addr     (host_addr),
    .host_ack      (host_ack),
    .host_rdata    (host_rdata)
  );

  always #3.75 clk = ~clk;
  always #10 pclk = ~pclk;

  function automatic logic [63:0] store_word(input logic [5:0] word);
    return {32'hC0DE_0000 | 32'(word), 32'h0000_1100 | 32'(word)};
  endfunction

  // Answer store reads after a programmable delay
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      host_ack <= 1'b0;
      store_busy <= 1'b0;
      store_count <= 0;
    end else begin
      host_ack <= 1'b0;
      if (host_req & ~store_busy & ~host_ack) begin
        store_busy <= 1'b1;
        store_count <= store_delay;
      end else if (store_busy) begin
        if (store_count == 0) begin
          host_ack <= 1'b1;
          host_rdata <= store_word(host_addr);
          store_busy <= 1'b0;
        end else begin
          store_count <= store_count - 1;
        end
      end
    end
  end

  // Count register accesses carried out by the core
  always @(posedge clk) begin
    ack_seen <= ack;
    if (ack & ~ack_seen) begin
      serves++;
    end
  end

  // Run one APB access; abort drops psel early, as a master does on presetn
  logic abort = 1'b0;

  task automatic apb(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic err, output int cycles, output logic done);
    int waited = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    done = 1'b0;
    while (!apb_pready && !abort && waited < 200) begin
      @(negedge pclk);
      waited++;
    end
    rdata = apb_prdata;
    err = apb_pslverr;
    cycles = waited + 1;
    done = apb_pready && !abort;
    if (done) begin
      @(negedge pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (!done && !abort) begin
      $display("ERROR access to %h timed out", addr);
      errors++;
    end
  endtask

  task automatic read_check(input string what, input logic [11:0] addr, input logic [31:0] want, input logic want_err);
    logic [31:0] data;
    logic        err;
    int          cycles;
    logic        done;
    apb(1'b0, addr, '0, data, err, cycles, done);
    if (err !== want_err || (!want_err && data !== want)) begin
      $display("ERROR %s: read %h gave %h err %b, expected %h err %b", what, addr, data, err, want, want_err);
      errors++;
    end
    if (cycles < 4) begin
      $display("ERROR %s: completed after %0d pclk cycles", what, cycles);
      errors++;
    end
  endtask

  task automatic write_check(input string what, input logic [11:0] addr, input logic [31:0] value, input logic want_err);
    logic [31:0] data;
    logic        err;
    int          cycles;
    logic        done;
    apb(1'b1, addr, value, data, err, cycles, done);
    if (err !== want_err) begin
      $display("ERROR %s: write %h gave err %b", what, addr, err);
      errors++;
    end
    if (cycles < 4) begin
      $display("ERROR %s: completed after %0d pclk cycles", what, cycles);
      errors++;
    end
  endtask

  task automatic pulse_event(input int bit_index, input int count);
    for (int step = 0; step < count; step++) begin
      @(negedge clk);
      event_drive[bit_index] = 1'b1;
      @(negedge clk);
      event_drive[bit_index] = 1'b0;
    end
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(negedge pclk);
  endtask

  task automatic expect_serves(input string what, input int want);
    if (serves != want) begin
      $display("ERROR %s: core carried out %0d accesses, expected %0d", what, serves, want);
      errors++;
    end
  endtask

  initial begin
    logic [31:0] data;
    logic        err;
    int          cycles;
    logic        done;
    int          served_before;
    logic [63:0] word;

    // Bring both sides out of reset, with an access in the first cycle after presetn
    wait_pclk(3);
    if (apb_pready !== 1'b0) begin
      $display("ERROR pready high in reset");
      errors++;
    end
    rst_n = 1'b1;
    wait_pclk(2);
    @(negedge pclk);
    presetn = 1'b1;
    read_check("first access after presetn", 12'h000, 32'h4D51_0200, 1'b0);
    apb(1'b0, 12'h000, '0, data, err, cycles, done);
    $display("ok ID read, %0d pclk cycles", cycles);

    // Registers and their reset values
    read_check("CTRL reset", 12'h004, 32'h1, 1'b0);
    read_check("STATUS", 12'h008, 32'hA5, 1'b0);
    read_check("IRQ_STATUS reset", 12'h00C, 32'h0, 1'b0);
    read_check("IRQ_ENABLE reset", 12'h010, 32'h0, 1'b0);
    read_check("BURST_COUNT reset", 12'h014, 32'h0, 1'b0);
    read_check("DROP_COUNT reset", 12'h018, 32'h0, 1'b0);
    read_check("SLOT_VALID", 12'h01C, 32'h15, 1'b0);
    write_check("CTRL clear", 12'h004, 32'h0, 1'b0);
    read_check("CTRL cleared", 12'h004, 32'h0, 1'b0);
    if (enable !== 1'b0) begin
      $display("ERROR enable still high");
      errors++;
    end
    write_check("CTRL set", 12'h004, 32'hFFFF_FFFF, 1'b0);
    read_check("CTRL set", 12'h004, 32'h1, 1'b0);
    write_check("IRQ_ENABLE", 12'h010, 32'hFFFF_FFFF, 1'b0);
    read_check("IRQ_ENABLE", 12'h010, 32'h3F, 1'b0);
    read_check("byte address bits ignored", 12'h013, 32'h3F, 1'b0);
    $display("ok register reads and writes");

    // Unlisted addresses and read-only registers
    write_check("write ID", 12'h000, 32'h0, 1'b1);
    read_check("ID unchanged", 12'h000, 32'h4D51_0200, 1'b0);
    write_check("write STATUS", 12'h008, 32'h0, 1'b1);
    write_check("write BURST_COUNT", 12'h014, 32'h0, 1'b1);
    write_check("write SLOT_VALID", 12'h01C, 32'h0, 1'b1);
    write_check("write STORE", 12'h800, 32'h0, 1'b1);
    read_check("IRQ_SET reads zero", 12'h020, 32'h0, 1'b0);
    read_check("unlisted 0x024", 12'h024, 32'h0, 1'b1);
    read_check("unlisted 0x7FC", 12'h7FC, 32'h0, 1'b1);
    read_check("unlisted 0xA00", 12'hA00, 32'h0, 1'b1);
    write_check("unlisted write", 12'h024, 32'h0, 1'b1);
    $display("ok pslverr on unlisted and read-only addresses");

    // Store reads through the host port
    word = store_word(6'd5);
    read_check("STORE word 5 low", 12'h828, word[31:0], 1'b0);
    read_check("STORE word 5 high", 12'h82C, word[63:32], 1'b0);
    word = store_word(6'd63);
    read_check("STORE word 63 high", 12'h9FC, word[63:32], 1'b0);
    store_delay = 40;
    word = store_word(6'd30);
    read_check("slow STORE read", 12'h8F0, word[31:0], 1'b0);
    store_delay = 2;
    $display("ok STORE reads");

    // Count events, clear on read and wrap at the 65,536th event of an interval
    pulse_event(0, 3);
    pulse_event(6, 2);
    read_check("BURST_COUNT", 12'h014, 32'd3, 1'b0);
    read_check("DROP_COUNT", 12'h018, 32'd2, 1'b0);
    read_check("BURST_COUNT cleared by its read", 12'h014, 32'd0, 1'b0);
    read_check("DROP_COUNT cleared by its read", 12'h018, 32'd0, 1'b0);
    pulse_event(0, 65537);
    read_check("BURST_COUNT wrapped", 12'h014, 32'd1, 1'b0);
    $display("ok counters");

    // Interrupt status, enables and the irq level
    write_check("clear IRQ_STATUS", 12'h00C, 32'h3F, 1'b0);
    wait_pclk(4);
    if (irq !== 1'b0) begin
      $display("ERROR irq high with IRQ_STATUS clear");
      errors++;
    end
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      pulse_event(bit_index, 1);
      wait_pclk(4);
      if (irq !== 1'b1) begin
        $display("ERROR irq low after event %0d", bit_index);
        errors++;
      end
      read_check("IRQ_STATUS bit", 12'h00C, 32'(1 << bit_index), 1'b0);
      write_check("IRQ_STATUS clear", 12'h00C, 32'(1 << bit_index), 1'b0);
      wait_pclk(4);
      if (irq !== 1'b0) begin
        $display("ERROR irq still high after clearing bit %0d", bit_index);
        errors++;
      end
    end
    write_check("IRQ_ENABLE mask", 12'h010, 32'h01, 1'b0);
    pulse_event(3, 1);
    wait_pclk(4);
    if (irq !== 1'b0) begin
      $display("ERROR irq high for a masked bit");
      errors++;
    end
    write_check("IRQ_ENABLE unmask", 12'h010, 32'h08, 1'b0);
    wait_pclk(4);
    if (irq !== 1'b1) begin
      $display("ERROR irq low after unmasking");
      errors++;
    end
    collide = 1'b1;
    write_check("clear against an event", 12'h00C, 32'h18, 1'b0);
    collide = 1'b0;
    read_check("event wins over clear", 12'h00C, 32'h10, 1'b0);
    write_check("clear after the event", 12'h00C, 32'h10, 1'b0);
    read_check("IRQ_STATUS clear", 12'h00C, 32'h0, 1'b0);
    $display("ok IRQ_STATUS, IRQ_ENABLE and irq");

    // Core held in reset: every access fails
    @(negedge clk);
    rst_n = 1'b0;
    wait_pclk(3);
    served_before = serves;
    read_check("read with the core in reset", 12'h000, 32'h0, 1'b1);
    write_check("write with the core in reset", 12'h004, 32'h0, 1'b1);
    expect_serves("core in reset", served_before);
    rst_n = 1'b1;
    wait_pclk(2);
    read_check("CTRL after core reset", 12'h004, 32'h1, 1'b0);
    $display("ok accesses while the core is in reset fail");

    // Core reset while a store read waits: pslverr, and no second serve later
    write_check("IRQ_ENABLE before reset", 12'h010, 32'h15, 1'b0);
    store_delay = 300;
    served_before = serves;
    fork
      begin
        apb(1'b0, 12'h800, '0, data, err, cycles, done);
      end
      begin
        wait (u_regs.store_wait === 1'b1);
        repeat (5) @(negedge clk);
        rst_n = 1'b0;
        repeat (12) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    store_delay = 2;
    if (!done || err !== 1'b1) begin
      $display("ERROR store read cut by rst_n: done %b err %b", done, err);
      errors++;
    end
    wait_pclk(4);
    expect_serves("cut store read", served_before);
    read_check("IRQ_ENABLE after reset", 12'h010, 32'h0, 1'b0);
    expect_serves("access after a cut store read", served_before + 1);
    $display("ok rst_n before the acknowledge crossed gives pslverr");

    // Core reset as the request rises: pslverr, never served
    served_before = serves;
    fork
      begin
        apb(1'b0, 12'h004, '0, data, err, cycles, done);
      end
      begin
        wait (req === 1'b1);
        rst_n = 1'b0;
        repeat (12) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    if (!done || err !== 1'b1) begin
      $display("ERROR access cut at the request: done %b err %b", done, err);
      errors++;
    end
    wait_pclk(6);
    expect_serves("request cut by rst_n", served_before);
    read_check("ID after a cut request", 12'h000, 32'h4D51_0200, 1'b0);
    $display("ok rst_n as the request rises gives pslverr");

    // Core reset after the acknowledge crossed: normal completion
    write_check("IRQ_ENABLE before late reset", 12'h010, 32'h2A, 1'b0);
    fork
      begin
        apb(1'b0, 12'h010, '0, data, err, cycles, done);
      end
      begin
        wait (u_bridge.acknowledged === 1'b0);
        wait (req === 1'b1);
        wait (u_bridge.acknowledged === 1'b1);
        rst_n = 1'b0;
        repeat (12) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    if (!done || err !== 1'b0 || data !== 32'h2A) begin
      $display("ERROR access with the acknowledge across: done %b err %b data %h", done, err, data);
      errors++;
    end
    wait_pclk(4);
    read_check("IRQ_ENABLE reset by rst_n", 12'h010, 32'h0, 1'b0);
    $display("ok rst_n after the acknowledge crossed completes normally");

    // Core reset while the acknowledge drains
    apb(1'b0, 12'h000, '0, data, err, cycles, done);
    rst_n = 1'b0;
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    wait_pclk(3);
    read_check("ID after reset in the drain phase", 12'h000, 32'h4D51_0200, 1'b0);
    $display("ok rst_n in the drain phase");

    // presetn once the request has reached the core: served exactly once
    served_before = serves;
    fork
      begin
        apb(1'b1, 12'h010, 32'h2C, data, err, cycles, done);
      end
      begin
        wait (u_regs.request === 1'b1);
        presetn = 1'b0;
        abort = 1'b1;
        wait_pclk(1);
        if (apb_pready !== 1'b0) begin
          $display("ERROR pready high during presetn");
          errors++;
        end
        wait_pclk(4);
        presetn = 1'b1;
        abort = 1'b0;
      end
    join
    wait_pclk(4);
    expect_serves("request that reached the core", served_before + 1);
    read_check("write done once", 12'h010, 32'h2C, 1'b0);
    $display("ok presetn after the request reached the core");

    // presetn as the request rises: at most one serve, and no hang
    served_before = serves;
    fork
      begin
        apb(1'b1, 12'h010, 32'h11, data, err, cycles, done);
      end
      begin
        wait (req === 1'b1);
        presetn = 1'b0;
        abort = 1'b1;
        wait_pclk(4);
        presetn = 1'b1;
        abort = 1'b0;
      end
    join
    wait_pclk(4);
    if (serves - served_before > 1) begin
      $display("ERROR request served %0d times", serves - served_before);
      errors++;
    end
    read_check("ID after presetn at the request", 12'h000, 32'h4D51_0200, 1'b0);
    $display("ok presetn as the request rises (%0d serve)", serves - served_before);

    // presetn while pready is high
    fork
      begin
        apb(1'b0, 12'h000, '0, data, err, cycles, done);
      end
      begin
        wait (apb_pready === 1'b1);
        presetn = 1'b0;
        abort = 1'b1;
        #1;
        if (apb_pready !== 1'b0) begin
          $display("ERROR pready stays high in presetn");
          errors++;
        end
        wait_pclk(4);
        presetn = 1'b1;
        abort = 1'b0;
      end
    join
    read_check("ID after presetn at pready", 12'h000, 32'h4D51_0200, 1'b0);
    $display("ok presetn in the completion phase");

    // Both resets together
    write_check("CTRL clear before both", 12'h004, 32'h0, 1'b0);
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_pclk(5);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_pclk(1);
    read_check("CTRL after both resets", 12'h004, 32'h1, 1'b0);
    $display("ok both resets");

    if (errors == 0) begin
      $display("PASS eq_apb_bridge_tb");
    end else begin
      $display("FAIL eq_apb_bridge_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
