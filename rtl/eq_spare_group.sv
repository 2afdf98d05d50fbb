// Spare cell group

module eq_spare_group (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en
);

  logic tie_low0;
  logic tie_low1;
  logic tie_high;

  // Tie cells, eight loads each
  (* keep *) sg13g2_tielo u_tie_low0 (.L_LO (tie_low0));
  (* keep *) sg13g2_tielo u_tie_low1 (.L_LO (tie_low1));
  (* keep *) sg13g2_tiehi u_tie_high (.L_HI (tie_high));

  // Low tie 0: inverters, NORs, buffer and delay
  (* keep *) sg13g2_inv_2         u_inv0   (.A (tie_low0), .Y ());
  (* keep *) sg13g2_inv_2         u_inv1   (.A (tie_low0), .Y ());
  (* keep *) sg13g2_nor2_2        u_nor0   (.A (tie_low0), .B (tie_low0), .Y ());
  (* keep *) sg13g2_nor2_2        u_nor1   (.A (tie_low0), .B (tie_low0), .Y ());
  (* keep *) sg13g2_buf_4         u_buffer (.A (tie_low0), .X ());
  (* keep *) sg13g2_dlygate4sd3_1 u_delay  (.A (tie_low0), .X ());

  // Low tie 1: XOR, AOI, the mux data and the flop's D
  (* keep *) sg13g2_xor2_1  u_xor (.A (tie_low1), .B (tie_low1), .X ());
  (* keep *) sg13g2_a21oi_2 u_aoi (.A1 (tie_low1), .A2 (tie_low1), .B1 (tie_low1), .Y ());
  (* keep *) sg13g2_mux2_2  u_mux (.A0 (tie_low1), .A1 (tie_low1), .S (tie_high), .X ());

  // High tie: NANDs, the OAI and the mux select
  (* keep *) sg13g2_nand2_2 u_nand0 (.A (tie_high), .B (tie_high), .Y ());
  (* keep *) sg13g2_nand2_2 u_nand1 (.A (tie_high), .B (tie_high), .Y ());
  (* keep *) sg13g2_o21ai_1 u_oai   (.A1 (tie_high), .A2 (tie_high), .B1 (tie_high), .Y ());

  // The flow stitches SCD into the nearest clk chain
  (* keep *) sg13g2_sdfrbp_1 u_flop (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (tie_low1),
    .SCE     (scan_en),
    .SCD     (),
    .Q       (),
    .Q_N     ()
  );

endmodule
