// Tap-turn miter

module tap_turn_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [383:0] g_taps,
  output logic         differ
);

  logic         powered = 1'b0;
  logic         unit_rst_n;
  logic [415:0] turned [2];
  logic [1:0]   ready;

  // Hold both copies in reset in the first cycle
  always_ff @(posedge clk) begin
    powered <= 1'b1;
  end

  assign unit_rst_n = rst_n && powered;

  eq_tap_turn u_original (
    .clk    (clk),
    .rst_n  (unit_rst_n),
    .start  (start),
    .g_taps (g_taps),
    .turned (turned[0]),
    .ready  (ready[0])
  );

  eq_tap_turn_mutant u_mutant (
    .clk    (clk),
    .rst_n  (unit_rst_n),
    .start  (start),
    .g_taps (g_taps),
    .turned (turned[1]),
    .ready  (ready[1])
  );

  assign differ = (turned[0] != turned[1]) || (ready[0] != ready[1]);

endmodule
