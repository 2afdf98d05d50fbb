// Fit miter

module fit_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [1:0]   mode,
  input  logic [2:0]   slot,
  input  logic [2:0]   tsc,
  input  logic         half,
  input  logic [287:0] taps,
  input  logic [47:0]  buf_rd_data,
  input  logic [63:0]  ps_rdata,
  input  logic         w_ready,
  output logic         differ
);

  logic         powered = 1'b0;
  logic         unit_rst_n;
  logic [1:0]   fit_tail;
  (* keep *) logic gate_enable;
  (* keep *) logic gate_enable_late;

  logic [1:0]   buf_rd_en;
  logic [1:0]   buf_rd_half;
  logic [7:0]   buf_rd_addr [2];
  logic [1:0]   ps_en;
  logic [1:0]   ps_we;
  logic [5:0]   ps_addr [2];
  logic [63:0]  ps_wdata [2];
  logic [4:0]   ps_slot_clear [2];
  logic [4:0]   ps_slot_set [2];
  logic [1:0]   g_valid;
  logic [383:0] g_taps [2];
  logic [1:0]   w_valid;
  logic [47:0]  w_data [2];
  logic [1:0]   buf_release;
  logic [1:0]   busy;

  // Hold both copies in reset in the first cycle
  always_ff @(posedge clk) begin
    powered <= 1'b1;
  end

  assign unit_rst_n = rst_n && powered;

  // Clock gate enable of the top level. For the gate proofs the script turns
  // every flip-flop of u_original into one with this enable, which is how an
  // integrated clock gate acts on the edges it lets through.
  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      fit_tail <= '0;
    end else begin
      fit_tail <= {fit_tail[0], busy[0]};
    end
  end

  assign gate_enable = start | busy[0] | (|fit_tail);

  // Enable without start, for the control proof
  assign gate_enable_late = busy[0] | (|fit_tail);

  eq_fit u_original (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .start         (start),
    .mode          (mode),
    .slot          (slot),
    .tsc           (tsc),
    .half          (half),
    .taps          (taps),
    .buf_rd_en     (buf_rd_en[0]),
    .buf_rd_half   (buf_rd_half[0]),
    .buf_rd_addr   (buf_rd_addr[0]),
    .buf_rd_data   (buf_rd_data),
    .ps_en         (ps_en[0]),
    .ps_we         (ps_we[0]),
    .ps_addr       (ps_addr[0]),
    .ps_wdata      (ps_wdata[0]),
    .ps_rdata      (ps_rdata),
    .ps_slot_clear (ps_slot_clear[0]),
    .ps_slot_set   (ps_slot_set[0]),
    .g_valid       (g_valid[0]),
    .g_taps        (g_taps[0]),
    .w_valid       (w_valid[0]),
    .w_ready       (w_ready),
    .w_data        (w_data[0]),
    .buf_release   (buf_release[0]),
    .busy          (busy[0])
  );

  eq_fit_mutant u_mutant (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .start         (start),
    .mode          (mode),
    .slot          (slot),
    .tsc           (tsc),
    .half          (half),
    .taps          (taps),
    .buf_rd_en     (buf_rd_en[1]),
    .buf_rd_half   (buf_rd_half[1]),
    .buf_rd_addr   (buf_rd_addr[1]),
    .buf_rd_data   (buf_rd_data),
    .ps_en         (ps_en[1]),
    .ps_we         (ps_we[1]),
    .ps_addr       (ps_addr[1]),
    .ps_wdata      (ps_wdata[1]),
    .ps_rdata      (ps_rdata),
    .ps_slot_clear (ps_slot_clear[1]),
    .ps_slot_set   (ps_slot_set[1]),
    .g_valid       (g_valid[1]),
    .g_taps        (g_taps[1]),
    .w_valid       (w_valid[1]),
    .w_ready       (w_ready),
    .w_data        (w_data[1]),
    .buf_release   (buf_release[1]),
    .busy          (busy[1])
  );

  // Compare every output in every cycle
  assign differ = (buf_rd_en[0] != buf_rd_en[1])
                || (buf_rd_half[0] != buf_rd_half[1])
                || (buf_rd_addr[0] != buf_rd_addr[1])
                || (ps_en[0] != ps_en[1])
                || (ps_we[0] != ps_we[1])
                || (ps_addr[0] != ps_addr[1])
                || (ps_wdata[0] != ps_wdata[1])
                || (ps_slot_clear[0] != ps_slot_clear[1])
                || (ps_slot_set[0] != ps_slot_set[1])
                || (g_valid[0] != g_valid[1])
                || (g_taps[0] != g_taps[1])
                || (w_valid[0] != w_valid[1])
                || (w_data[0] != w_data[1])
                || (buf_release[0] != buf_release[1])
                || (busy[0] != busy[1]);

endmodule
