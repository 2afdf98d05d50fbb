// Clock gate bench

module eq_clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic scan_en = 1'b0;
  logic gclk;
  logic [7:0] count = '0;
  logic [7:0] source = '0;
  int   edges = 0;
  int   errors = 0;

  eq_clock_gate dut (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always #3.75 clk = ~clk;

  // Pass data from the free-running clock into the gated one
  always @(posedge clk) source <= source + 8'd1;
  always @(posedge gclk) begin
    edges++;
    count <= source;
  end

  initial begin
    logic [7:0] seen;

    // Pass exactly the cycles with enable high
    repeat (3) @(negedge clk);
    edges = 0;
    enable = 1'b1;
    repeat (5) @(negedge clk);
    enable = 1'b0;
    repeat (5) @(negedge clk);
    if (edges != 5) begin
      $display("ERROR %0d gated edges for five enabled cycles", edges);
      errors++;
    end
    $display("ok enable passes %0d edges", edges);

    // Sample the free-running domain without a race
    enable = 1'b1;
    @(negedge clk);
    seen = source;
    @(negedge clk);
    enable = 1'b0;
    if (count !== seen) begin
      $display("ERROR gated flop took %0d, expected %0d", count, seen);
      errors++;
    end
    $display("ok gated flop samples the value before the edge");

    // Run the clock during scan shift
    edges = 0;
    scan_en = 1'b1;
    repeat (4) @(negedge clk);
    scan_en = 1'b0;
    repeat (2) @(negedge clk);
    if (edges != 4) begin
      $display("ERROR %0d gated edges in scan shift", edges);
      errors++;
    end
    $display("ok scan enable forces the clock");

    if (errors == 0) begin
      $display("PASS eq_clock_gate_tb");
    end else begin
      $display("FAIL eq_clock_gate_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
