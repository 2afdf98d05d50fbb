// Predictor store

module eq_pred_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fit_en,
  input  logic        fit_we,
  input  logic [5:0]  fit_addr,
  input  logic [63:0] fit_wdata,
  output logic [63:0] fit_rdata,
  input  logic [4:0]  slot_clear,
  input  logic [4:0]  slot_set,
  output logic [4:0]  slot_valid,
  input  logic        host_req,
  input  logic [5:0]  host_addr,
  output logic        host_ack,
  output logic [63:0] host_rdata
);

  logic        host_issue;
  logic        host_pending;
  logic        host_hit;
  logic        macro_en;
  logic [5:0]  macro_addr;
  logic [63:0] macro_rdata;
  logic [2:0]  fit_read_stage;
  logic [2:0]  host_stage;
  logic [2:0]  host_blank;
  logic [63:0] fit_hold;

  // Keep one valid bit per slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~slot_clear) | slot_set;
    end
  end

  // Let a host read through only in a cycle without a fit access
  assign host_issue = host_req & ~host_pending & ~fit_en;
  assign macro_en = fit_en | host_issue;
  assign macro_addr = fit_en ? fit_addr : host_addr;

  eq_sram_64x64 u_store (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (macro_en),
    .we      (fit_en & fit_we),
    .addr    (macro_addr),
    .wdata   (fit_wdata),
    .rdata   (macro_rdata)
  );

  // Blank a host read of an invalid slot or of words 60 to 63
  always_comb begin
    if (host_addr < 6'd12) begin
      host_hit = slot_valid[0];
    end else if (host_addr < 6'd24) begin
      host_hit = slot_valid[1];
    end else if (host_addr < 6'd36) begin
      host_hit = slot_valid[2];
    end else if (host_addr < 6'd48) begin
      host_hit = slot_valid[3];
    end else if (host_addr < 6'd60) begin
      host_hit = slot_valid[4];
    end else begin
      host_hit = 1'b0;
    end
  end

  // Follow both kinds of read to their data cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_read_stage <= '0;
      host_stage <= '0;
      host_blank <= '0;
      host_pending <= 1'b0;
    end else begin
      fit_read_stage <= {fit_read_stage[1:0], fit_en & ~fit_we};
      host_stage <= {host_stage[1:0], host_issue};
      host_blank <= {host_blank[1:0], ~host_hit};
      if (host_issue) begin
        host_pending <= 1'b1;
      end else if (host_ack) begin
        host_pending <= 1'b0;
      end
    end
  end

  assign host_ack = host_stage[2];
  assign host_rdata = host_blank[2] ? '0 : macro_rdata;

  // Keep the fit's last read data through host reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_hold <= '0;
    end else if (fit_read_stage[2]) begin
      fit_hold <= macro_rdata;
    end
  end

  assign fit_rdata = fit_read_stage[2] ? macro_rdata : fit_hold;

endmodule
