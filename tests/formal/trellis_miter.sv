// Trellis miter

module trellis_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [2:0]   tsc,
  input  logic [383:0] g_taps,
  input  logic         w_valid,
  input  logic [47:0]  w_data,
  input  logic         prev_busy,
  output logic         differ
);

  localparam int LANES = 4;

  logic         powered = 1'b0;
  logic         unit_rst_n;

  logic [1:0]   w_ready;
  logic [1:0]   dec_we;
  logic [7:0]   dec_addr [2];
  logic [31:0]  dec_wdata [2];
  logic [1:0]   md_we;
  logic [7:0]   md_addr [2];
  logic [63:0]  md_wdata [2];
  logic [1:0]   busy;
  logic [1:0]   done;
  logic [7:0]   done_dec_base [2];
  logic [7:0]   done_md_base [2];

  // Hold both copies in reset in the first cycle
  always_ff @(posedge clk) begin
    powered <= 1'b1;
  end

  assign unit_rst_n = rst_n && powered;

  eq_trellis #(
    .LANES (LANES)
  ) u_original (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .start         (start),
    .tsc           (tsc),
    .g_taps        (g_taps),
    .w_valid       (w_valid),
    .w_ready       (w_ready[0]),
    .w_data        (w_data),
    .dec_we        (dec_we[0]),
    .dec_addr      (dec_addr[0]),
    .dec_wdata     (dec_wdata[0]),
    .md_we         (md_we[0]),
    .md_addr       (md_addr[0]),
    .md_wdata      (md_wdata[0]),
    .prev_busy     (prev_busy),
    .busy          (busy[0]),
    .done          (done[0]),
    .done_dec_base (done_dec_base[0]),
    .done_md_base  (done_md_base[0])
  );

  eq_trellis_mutant #(
    .LANES (LANES)
  ) u_mutant (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .start         (start),
    .tsc           (tsc),
    .g_taps        (g_taps),
    .w_valid       (w_valid),
    .w_ready       (w_ready[1]),
    .w_data        (w_data),
    .dec_we        (dec_we[1]),
    .dec_addr      (dec_addr[1]),
    .dec_wdata     (dec_wdata[1]),
    .md_we         (md_we[1]),
    .md_addr       (md_addr[1]),
    .md_wdata      (md_wdata[1]),
    .prev_busy     (prev_busy),
    .busy          (busy[1]),
    .done          (done[1]),
    .done_dec_base (done_dec_base[1]),
    .done_md_base  (done_md_base[1])
  );

  // Mask the entries of states that the step leaves invalid
  // Traceback follows only pointers of valid states, so these entries reach no
  // output. The mask is the original's valid_next, taken at the commit edge
  // that also loads the decision word, so a lost or cleared write of a valid
  // state still shows. upper follows the half of the fields in md_wdata.
  logic [7:0]  written;
  logic        upper;
  logic [31:0] dec_mask;
  logic [63:0] md_mask;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      written <= 8'hff;
      upper <= 1'b0;
    end else begin
      if (u_original.commit) begin
        written <= u_original.valid_next;
        upper <= 1'b0;
      end else if (u_original.md_second) begin
        upper <= 1'b1;
      end
    end
  end

  // widen the mask to the word fields
  always_comb begin
    dec_mask = 32'hff00_0000;
    for (int b = 0; b < 8; b++) begin
      dec_mask[3 * b +: 3] = {3{written[b]}};
    end
    for (int b = 0; b < 4; b++) begin
      md_mask[16 * b +: 16] = {16{upper ? written[b + 4] : written[b]}};
    end
  end

  // compare every output in every cycle
  assign differ = (w_ready[0] != w_ready[1])
               || (dec_we[0] != dec_we[1])
               || (dec_addr[0] != dec_addr[1])
               || ((dec_wdata[0] & dec_mask) != (dec_wdata[1] & dec_mask))
               || (md_we[0] != md_we[1])
               || (md_addr[0] != md_addr[1])
               || ((md_wdata[0] & md_mask) != (md_wdata[1] & md_mask))
               || (busy[0] != busy[1])
               || (done[0] != done[1])
               || (done_dec_base[0] != done_dec_base[1])
               || (done_md_base[0] != done_md_base[1]);

endmodule
