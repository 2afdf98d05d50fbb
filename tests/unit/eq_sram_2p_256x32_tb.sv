// Decision SRAM bench

module eq_sram_2p_256x32_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        wr_en = 1'b0;
  logic [7:0]  wr_addr = '0;
  logic [31:0] wr_data = '0;
  logic        rd_en = 1'b0;
  logic [7:0]  rd_addr = '0;
  logic [31:0] rd_data;
  int          errors = 0;

  eq_sram_2p_256x32 dut (.*);

  always #3.75 clk = ~clk;

  function automatic logic [31:0] pattern(input int addr);
    return 32'(addr * 32'h0101_0101) ^ 32'h00C0_FFEE;
  endfunction

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Write every word while reading back the one written four cycles before
    for (int step = 0; step < 256 + 7; step++) begin
      wr_en = step < 256;
      wr_addr = 8'(step);
      wr_data = pattern(step);
      rd_en = step >= 4 && step < 260;
      rd_addr = 8'(step - 4);
      if (step >= 7 && rd_data !== pattern(step - 7)) begin
        $display("ERROR word %0d: got %h, expected %h", step - 7, rd_data, pattern(step - 7));
        errors++;
      end
      @(negedge clk);
    end
    wr_en = 1'b0;
    rd_en = 1'b0;
    $display("ok write and read at full rate, read data on the third cycle");

    // Hold the data until the next read
    repeat (10) @(negedge clk);
    if (rd_data !== pattern(255)) begin
      $display("ERROR read data not held");
      errors++;
    end
    $display("ok read data held");

    // Block both ports during scan shift
    scan_en = 1'b1;
    wr_en = 1'b1;
    wr_addr = 8'd9;
    wr_data = '0;
    rd_en = 1'b1;
    rd_addr = 8'd3;
    @(negedge clk);
    wr_en = 1'b0;
    rd_en = 1'b0;
    repeat (3) @(negedge clk);
    if (rd_data !== pattern(255)) begin
      $display("ERROR a read went through during scan shift");
      errors++;
    end
    scan_en = 1'b0;
    rd_en = 1'b1;
    rd_addr = 8'd9;
    @(negedge clk);
    rd_en = 1'b0;
    repeat (2) @(negedge clk);
    if (rd_data !== pattern(9)) begin
      $display("ERROR a write went through during scan shift");
      errors++;
    end
    $display("ok scan enable blocks both ports");

    if (errors == 0) begin
      $display("PASS eq_sram_2p_256x32_tb");
    end else begin
      $display("FAIL eq_sram_2p_256x32_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
