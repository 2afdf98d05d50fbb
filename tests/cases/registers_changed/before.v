// Register name comparison case: the start netlist
module monteria_eq (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input [3:0] d;
  output [3:0] q;

  sg13g2_dfrbpq_1 \u_regs.burst_count[0]$_DFF_PN0_  (
    .CLK(clk),
    .D(d[0]),
    .Q(q[0]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_regs.drop_count[0]$_DFF_PN0_  (
    .CLK(clk),
    .D(d[1]),
    .Q(q[1]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_regs.irq_status[0]$_DFF_PN0_  (
    .CLK(clk),
    .D(d[2]),
    .Q(q[2]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_regs.enable$_DFFE_PN0P_  (
    .CLK(clk),
    .D(d[3]),
    .Q(q[3]),
    .RESET_B(rst_n)
  );
endmodule
