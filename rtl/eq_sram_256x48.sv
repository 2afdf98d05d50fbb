// Burst buffer SRAM, 256 x 48

module eq_sram_256x48 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  output logic [47:0] rdata
);

  logic        request_enable;
  logic        request_write;
  logic        request_read;
  logic [7:0]  request_addr;
  logic [47:0] request_data;
  logic [47:0] macro_dout;

  // Register the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_enable <= 1'b0;
      request_write <= 1'b0;
      request_read <= 1'b0;
      request_addr <= '0;
      request_data <= '0;
    end else begin
      request_enable <= en;
      request_write <= en & we;
      request_read <= en & ~we;
      if (en) begin
        request_addr <= addr;
        request_data <= wdata;
      end
    end
  end

  // Keep the macro idle during scan shift
  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (request_enable & ~scan_en),
    .A_WEN       (request_write & ~scan_en),
    .A_REN       (request_read & ~scan_en),
    .A_ADDR      (request_addr),
    .A_DIN       (request_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // Capture the read data at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_dout;
    end
  end

endmodule
