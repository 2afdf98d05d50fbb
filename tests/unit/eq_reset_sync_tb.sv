// Reset synchronizer bench

module eq_reset_sync_tb;

  logic clk = 1'b0;
  logic rst_in_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst_out_n;
  int   errors = 0;

  eq_reset_sync dut (.*);

  always #3.75 clk = ~clk;

  initial begin
    int count_edges;

    repeat (3) @(negedge clk);

    // Release the reset on the second edge, assert it at once
    if (rst_out_n !== 1'b0) begin
      $display("ERROR reset released early");
      errors++;
    end
    rst_in_n = 1'b1;
    count_edges = 0;
    while (rst_out_n !== 1'b1 && count_edges < 10) begin
      @(posedge clk);
      #1;
      count_edges++;
    end
    if (count_edges != 2) begin
      $display("ERROR reset released after %0d edges", count_edges);
      errors++;
    end
    #2 rst_in_n = 1'b0;
    #0.1;
    if (rst_out_n !== 1'b0) begin
      $display("ERROR reset not asserted at once");
      errors++;
    end
    test_mode = 1'b1;
    #0.1 rst_in_n = 1'b1;
    #0.1;
    if (rst_out_n !== 1'b1) begin
      $display("ERROR test mode does not bypass the synchronizer");
      errors++;
    end
    $display("ok reset synchronizer");

    if (errors == 0) begin
      $display("PASS eq_reset_sync_tb");
    end else begin
      $display("FAIL eq_reset_sync_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
