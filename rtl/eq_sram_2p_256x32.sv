// Decision SRAM, two-port 256 x 32

module eq_sram_2p_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic        write_enable;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic        read_enable;
  logic [7:0]  read_addr;
  logic [31:0] macro_dout;

  // Register both requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
      read_enable <= 1'b0;
      read_addr <= '0;
    end else begin
      write_enable <= wr_en;
      read_enable <= rd_en;
      if (wr_en) begin
        write_addr <= wr_addr;
        write_data <= wr_data;
      end
      if (rd_en) begin
        read_addr <= rd_addr;
      end
    end
  end

  // Write on port A, read on port B, both idle during scan shift
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_enable & ~scan_en),
    .A_WEN       (write_enable & ~scan_en),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (clk),
    .B_MEN       (read_enable & ~scan_en),
    .B_WEN       (1'b0),
    .B_REN       (read_enable & ~scan_en),
    .B_ADDR      (read_addr),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  // Capture the read data at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= macro_dout;
    end
  end

endmodule
