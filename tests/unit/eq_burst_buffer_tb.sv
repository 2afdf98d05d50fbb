// Burst buffer bench

module eq_burst_buffer_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        buf_wr_en = 1'b0;
  logic        buf_wr_half = 1'b0;
  logic [7:0]  buf_wr_addr = '0;
  logic [47:0] buf_wr_data = '0;
  logic        buf_rd_en = 1'b0;
  logic        buf_rd_half = 1'b0;
  logic [7:0]  buf_rd_addr = '0;
  logic [47:0] buf_rd_data;
  int          errors = 0;

  eq_burst_buffer dut (.*);

  always #3.75 clk = ~clk;

  function automatic logic [47:0] pattern(input logic half, input logic [7:0] addr);
    return {half, 7'h2A, addr, 16'hBEEF, addr, half, 7'h11};
  endfunction

  task automatic check(input string what, input logic [47:0] got, input logic [47:0] want);
    if (got !== want) begin
      $display("ERROR %s: got %h, expected %h", what, got, want);
      errors++;
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Fill both halves, one write a cycle
    for (int half = 0; half < 2; half++) begin
      for (int addr = 0; addr < 148; addr++) begin
        buf_wr_en = 1'b1;
        buf_wr_half = half[0];
        buf_wr_addr = addr[7:0];
        buf_wr_data = pattern(half[0], addr[7:0]);
        @(negedge clk);
      end
    end
    buf_wr_en = 1'b0;
    $display("ok halves written");

    // Read back at full rate, data exactly three cycles after each request
    for (int step = 0; step < 300 + 3; step++) begin
      logic       want_half;
      logic [7:0] want_addr;
      buf_rd_en = step < 300;
      buf_rd_half = step[0];
      buf_rd_addr = 8'((step * 7) % 148);
      if (step >= 3) begin
        want_half = (step - 3) % 2 == 1;
        want_addr = 8'(((step - 3) * 7) % 148);
        check("read data", buf_rd_data, pattern(want_half, want_addr));
      end
      @(negedge clk);
    end
    buf_rd_en = 1'b0;
    $display("ok reads return on the third cycle");

    // Read one half while writing the other, then check the data holds
    buf_rd_en = 1'b1;
    buf_rd_half = 1'b1;
    buf_rd_addr = 8'd5;
    buf_wr_en = 1'b1;
    buf_wr_half = 1'b0;
    buf_wr_addr = 8'd5;
    buf_wr_data = 48'h1234_5678_9ABC;
    @(negedge clk);
    buf_rd_en = 1'b0;
    buf_wr_en = 1'b0;
    repeat (2) @(negedge clk);
    check("read beside a write", buf_rd_data, pattern(1'b1, 8'd5));
    repeat (5) @(negedge clk);
    check("held data", buf_rd_data, pattern(1'b1, 8'd5));
    buf_rd_en = 1'b1;
    buf_rd_half = 1'b0;
    @(negedge clk);
    buf_rd_en = 1'b0;
    repeat (2) @(negedge clk);
    check("written word", buf_rd_data, 48'h1234_5678_9ABC);
    $display("ok write beside a read");

    // Keep the macros idle during scan shift
    scan_en = 1'b1;
    buf_wr_en = 1'b1;
    buf_wr_half = 1'b1;
    buf_wr_addr = 8'd7;
    buf_wr_data = '0;
    @(negedge clk);
    buf_wr_en = 1'b0;
    repeat (2) @(negedge clk);
    scan_en = 1'b0;
    buf_rd_en = 1'b1;
    buf_rd_half = 1'b1;
    buf_rd_addr = 8'd7;
    @(negedge clk);
    buf_rd_en = 1'b0;
    repeat (2) @(negedge clk);
    check("word under scan", buf_rd_data, pattern(1'b1, 8'd7));
    $display("ok scan enable blocks writes");

    if (errors == 0) begin
      $display("PASS eq_burst_buffer_tb");
    end else begin
      $display("FAIL eq_burst_buffer_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
