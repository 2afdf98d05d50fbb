// Burst buffer

module eq_burst_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        buf_wr_en,
  input  logic        buf_wr_half,
  input  logic [7:0]  buf_wr_addr,
  input  logic [47:0] buf_wr_data,
  input  logic        buf_rd_en,
  input  logic        buf_rd_half,
  input  logic [7:0]  buf_rd_addr,
  output logic [47:0] buf_rd_data
);

  logic [1:0]  write_select;
  logic [1:0]  read_select;
  logic [1:0]  half_en;
  logic [7:0]  half_addr [2];
  logic [47:0] half_rdata [2];
  logic [1:0]  read_valid;
  logic [1:0]  read_half;
  logic        data_half;

  // Steer each request to its half, a write first
  assign write_select = {buf_wr_en & buf_wr_half, buf_wr_en & ~buf_wr_half};
  assign read_select = {buf_rd_en & buf_rd_half, buf_rd_en & ~buf_rd_half};
  assign half_en = write_select | read_select;
  assign half_addr[0] = write_select[0] ? buf_wr_addr : buf_rd_addr;
  assign half_addr[1] = write_select[1] ? buf_wr_addr : buf_rd_addr;

  // Instantiate the two halves
  eq_sram_256x48 u_half0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (half_en[0]),
    .we      (write_select[0]),
    .addr    (half_addr[0]),
    .wdata   (buf_wr_data),
    .rdata   (half_rdata[0])
  );

  eq_sram_256x48 u_half1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (half_en[1]),
    .we      (write_select[1]),
    .addr    (half_addr[1]),
    .wdata   (buf_wr_data),
    .rdata   (half_rdata[1])
  );

  // Follow each read to its data cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_half <= '0;
      data_half <= 1'b0;
    end else begin
      read_valid <= {read_valid[0], buf_rd_en};
      read_half <= {read_half[0], buf_rd_half};
      if (read_valid[1]) begin
        data_half <= read_half[1];
      end
    end
  end

  // Select the half of the last completed read
  assign buf_rd_data = data_half ? half_rdata[1] : half_rdata[0];

endmodule
