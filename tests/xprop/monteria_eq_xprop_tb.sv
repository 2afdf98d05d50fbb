// Reset X-propagation bench

`timescale 1ns/1ps

module monteria_eq_xprop_tb;

  localparam real CLK_PERIOD_NS = 7.5;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam int RESET_CLK_CYCLES = 12;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int CHECK_CLK_CYCLES = 400;
  localparam int REPORT_INTERVAL = 100;
  localparam int MAX_MESSAGES = 20;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic        smp_valid;
  logic        smp_ready;
  logic [47:0] smp_data;
  logic        smp_last;
  logic        tap_valid;
  logic        tap_ready;
  logic [47:0] tap_data;
  logic        tap_last;
  logic        soft_valid;
  logic        soft_ready;
  logic [23:0] soft_data;
  logic        soft_last;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  bit          core_checking = 1'b0;
  bit          apb_checking = 1'b0;
  int          clk_cycles = 0;
  int          pclk_cycles = 0;
  int          errors = 0;

  monteria_eq dut (.*);

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;

  // Report an output that is not a clean 0 or 1
  task automatic check_known(input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= MAX_MESSAGES) begin
        $display("ERROR %s is unknown at %0.3f ns", name, $realtime);
      end
    end
  endtask

  // Sample the core outputs just before each rising clk edge
  always @(negedge clk) begin
    if (core_checking) begin
      check_known("smp_ready", {7'd0, smp_ready});
      check_known("tap_ready", {7'd0, tap_ready});
      check_known("soft_valid", {7'd0, soft_valid});
      check_known("soft_last", {7'd0, soft_last});
      check_known("scan_out", scan_out);
      clk_cycles++;
      if (clk_cycles % REPORT_INTERVAL == 0) begin
        $display("checked %0d clk cycles, %0d errors", clk_cycles, errors);
      end
    end
  end

  // Sample the APB outputs just before each rising pclk edge
  always @(negedge pclk) begin
    if (apb_checking) begin
      check_known("apb_pready", {7'd0, apb_pready});
      check_known("apb_pslverr", {7'd0, apb_pslverr});
      check_known("irq", {7'd0, irq});
      pclk_cycles++;
    end
  end

  initial begin
    // Assert both resets with every other input unknown
    rst_n = 1'b0;
    presetn = 1'b0;
    $display("asserted rst_n and presetn, inputs unknown");

    fork
      // Release presetn after its minimum length, on a falling pclk edge
      begin
        repeat (RESET_PCLK_CYCLES) @(posedge pclk);
        @(negedge pclk);
        apb_psel = 1'b0;
        presetn = 1'b1;
        apb_checking = 1'b1;
        $display("released presetn at %0.3f ns", $realtime);
      end

      // Release rst_n after its minimum length, on a falling clk edge
      begin
        repeat (RESET_CLK_CYCLES) @(posedge clk);
        @(negedge clk);
        smp_valid = 1'b0;
        tap_valid = 1'b0;
        rst_n = 1'b1;
        core_checking = 1'b1;
        $display("released rst_n at %0.3f ns", $realtime);
      end
    join

    // Keep the data inputs unknown while the outputs are sampled
    wait (clk_cycles == CHECK_CLK_CYCLES);
    $display("checked %0d clk cycles and %0d pclk cycles up to %0.3f ns", clk_cycles, pclk_cycles, $realtime);

    if (errors == 0) begin
      $display("PASS monteria_eq_xprop_tb");
    end else begin
      $display("FAIL monteria_eq_xprop_tb: %0d unknown output samples", errors);
    end
    $finish;
  end

endmodule
