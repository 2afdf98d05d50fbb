// Clock gate monitors

`timescale 1ns/1ps

module clock_gate_monitor #(
  parameter string NAME = "",
  parameter int TAIL = 0
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic start,
  input logic busy,
  input logic gclk
);

  bit armed;
  bit allowed;
  int quiet;
  longint edges;
  longint closed_cycles;
  longint stray_edges;

  initial begin
    armed = 1'b0;
    allowed = 1'b1;
    quiet = TAIL + 1;
    edges = 0;
    closed_cycles = 0;
    stray_edges = 0;
  end

  // Sample the enable terms in the low phase, where the gate's latch takes them.
  // Judge nothing until the core reset has been seen low, because the state
  // before the first reset is arbitrary.
  always @(negedge clk) begin
    if (rst_n !== 1'b1)
      armed = 1'b1;
    if (busy === 1'b1)
      quiet = 0;
    else if (quiet <= TAIL)
      quiet++;
    allowed = start === 1'b1 || quiet <= TAIL || scan_en === 1'b1;
    if (armed && !allowed)
      closed_cycles++;
  end

  // Count every gated edge and flag one that no start, busy or tail allows
  always @(posedge gclk) begin
    if (armed) begin
      edges++;
      if (!allowed) begin
        stray_edges++;
        if (stray_edges <= 5)
          $display("GATE FAIL [%0.1f ns] %s clock edge with neither start nor busy in the last %0d cycles", $realtime, NAME,
                   TAIL + 1);
      end
    end
  end

  final
    $display("GATE %s edges %0d closed_cycles %0d stray_edges %0d", NAME, edges, closed_cycles, stray_edges);

endmodule

module clock_gate_top;

  monteria_eq_tb tb ();

  // Fit, trellis and traceback run two cycles past busy, so that their last pulses return low
  clock_gate_monitor #(.NAME("fit"), .TAIL(2)) u_fit (
    .clk     (tb.dut.clk),
    .rst_n   (tb.dut.core_rst_n),
    .scan_en (tb.dut.scan_en),
    .start   (tb.dut.fit_start),
    .busy    (tb.dut.fit_busy),
    .gclk    (tb.dut.fit_clk)
  );

  clock_gate_monitor #(.NAME("trellis"), .TAIL(2)) u_trellis (
    .clk     (tb.dut.clk),
    .rst_n   (tb.dut.core_rst_n),
    .scan_en (tb.dut.scan_en),
    .start   (tb.dut.trellis_start),
    .busy    (tb.dut.trellis_busy),
    .gclk    (tb.dut.trellis_clk)
  );

  clock_gate_monitor #(.NAME("traceback"), .TAIL(2)) u_traceback (
    .clk     (tb.dut.clk),
    .rst_n   (tb.dut.core_rst_n),
    .scan_en (tb.dut.scan_en),
    .start   (tb.dut.sova_start),
    .busy    (tb.dut.sova_busy),
    .gclk    (tb.dut.sova_clk)
  );

  clock_gate_monitor #(.NAME("soft"), .TAIL(0)) u_soft (
    .clk     (tb.dut.clk),
    .rst_n   (tb.dut.core_rst_n),
    .scan_en (tb.dut.scan_en),
    .start   (tb.dut.region_done),
    .busy    (tb.dut.soft_busy),
    .gclk    (tb.dut.soft_clk)
  );

endmodule
