// Monteria-EQ top level

module monteria_eq #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [47:0] smp_data,
  input  logic        smp_last,
  input  logic        tap_valid,
  output logic        tap_ready,
  input  logic [47:0] tap_data,
  input  logic        tap_last,
  output logic        soft_valid,
  input  logic        soft_ready,
  output logic [23:0] soft_data,
  output logic        soft_last,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic         core_rst_n;
  logic         apb_rst_n;

  // Gated clocks
  logic         hold_clk;
  logic         fit_clk;
  logic         trellis_clk;
  logic         sova_clk;
  logic         soft_clk;
  logic [1:0]   fit_tail;
  logic [1:0]   trellis_tail;
  logic [1:0]   sova_tail;

  // Host side
  logic         req;
  logic [11:0]  hold_addr;
  logic         hold_write;
  logic [31:0]  hold_wdata;
  logic         ack;
  logic [31:0]  resp_rdata;
  logic         resp_err;
  logic         irq_level;
  logic         enable;
  logic [7:0]   status;
  logic         host_req;
  logic [5:0]   host_addr;
  logic         host_ack;
  logic [63:0]  host_rdata;

  // Stream input
  logic         fill_half;
  logic         fill_free;
  logic         taps_done;
  logic         taps_active;
  logic         hold_busy;
  logic         filling;
  logic [1:0]   half_full;
  logic [7:0]   half_tag0;
  logic [7:0]   half_tag1;
  logic [287:0] half_taps0;
  logic [287:0] half_taps1;
  logic [1:0]   half_release;
  logic         buf_wr_en;
  logic         buf_wr_half;
  logic [7:0]   buf_wr_addr;
  logic [47:0]  buf_wr_data;
  logic         ev_len_err;
  logic         ev_desc_err;
  logic         ev_tap_err;
  logic         ev_orphan;
  logic         ev_drop;
  logic         ev_reuse_miss;
  logic         ev_done;

  // Fit
  logic         fit_start;
  logic [1:0]   fit_mode;
  logic [2:0]   fit_slot;
  logic [2:0]   fit_tsc;
  logic         fit_half;
  logic [287:0] fit_taps;
  logic         buf_rd_en;
  logic         buf_rd_half;
  logic [7:0]   buf_rd_addr;
  logic [47:0]  buf_rd_data;
  logic         ps_en;
  logic         ps_we;
  logic [5:0]   ps_addr;
  logic [63:0]  ps_wdata;
  logic [63:0]  ps_rdata;
  logic [4:0]   ps_slot_clear;
  logic [4:0]   ps_slot_set;
  logic [4:0]   slot_valid;
  logic         g_valid;
  logic [383:0] g_taps;
  logic         w_valid;
  logic         w_ready;
  logic [47:0]  w_data;
  logic         fit_release;
  logic         fit_busy;

  // Trellis
  logic         trellis_start;
  logic [2:0]   trellis_tsc;
  logic         dec_we;
  logic [7:0]   dec_addr;
  logic [31:0]  dec_wdata;
  logic         md_we;
  logic [7:0]   md_addr;
  logic [63:0]  md_wdata;
  logic         prev_busy;
  logic         trellis_busy;
  logic         trellis_done;
  logic [7:0]   done_dec_base;
  logic [7:0]   done_md_base;

  // Traceback
  logic         sova_start;
  logic [7:0]   sova_dec_base;
  logic [7:0]   sova_md_base;
  logic [2:0]   sova_slot;
  logic         dec_re;
  logic [7:0]   dec_raddr;
  logic [31:0]  dec_rdata;
  logic         md_re;
  logic [7:0]   md_raddr;
  logic         md_grant;
  logic [63:0]  md_rdata;
  logic         soft_we;
  logic [7:0]   soft_waddr;
  logic [31:0]  soft_wdata;
  logic [1:0]   region_free;
  logic         region_done;
  logic         region_id;
  logic [2:0]   region_slot;
  logic         sova_busy;

  // Soft output
  logic         soft_re;
  logic [7:0]   soft_raddr;
  logic         soft_grant;
  logic [31:0]  soft_rdata;
  logic         soft_busy;

  // Synchronize both resets
  eq_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  eq_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // Keep each gated branch running two cycles past busy so that its last pulses return low
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fit_tail <= '0;
      trellis_tail <= '0;
      sova_tail <= '0;
    end else begin
      fit_tail <= {fit_tail[0], fit_busy};
      trellis_tail <= {trellis_tail[0], trellis_busy};
      sova_tail <= {sova_tail[0], sova_busy};
    end
  end

  // Gate the clocks of the stream holders and the burst units
  eq_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (hold_busy),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  eq_clock_gate u_fit_gate (
    .clk     (clk),
    .enable  (fit_start | fit_busy | (|fit_tail)),
    .scan_en (scan_en),
    .gclk    (fit_clk)
  );

  eq_clock_gate u_trellis_gate (
    .clk     (clk),
    .enable  (trellis_start | trellis_busy | (|trellis_tail)),
    .scan_en (scan_en),
    .gclk    (trellis_clk)
  );

  eq_clock_gate u_sova_gate (
    .clk     (clk),
    .enable  (sova_start | sova_busy | (|sova_tail)),
    .scan_en (scan_en),
    .gclk    (sova_clk)
  );

  eq_clock_gate u_soft_gate (
    .clk     (clk),
    .enable  (region_done | soft_busy),
    .scan_en (scan_en),
    .gclk    (soft_clk)
  );

  // Host access
  eq_apb_bridge u_apb_bridge (
    .pclk        (pclk),
    .presetn     (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .req         (req),
    .hold_addr   (hold_addr),
    .hold_write  (hold_write),
    .hold_wdata  (hold_wdata),
    .ack         (ack),
    .resp_rdata  (resp_rdata),
    .resp_err    (resp_err),
    .irq_level   (irq_level),
    .core_rst_n  (core_rst_n)
  );

  eq_regs u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .req           (req),
    .hold_addr     (hold_addr),
    .hold_write    (hold_write),
    .hold_wdata    (hold_wdata),
    .ack           (ack),
    .resp_rdata    (resp_rdata),
    .resp_err      (resp_err),
    .irq_level     (irq_level),
    .enable        (enable),
    .status        (status),
    .ev_done       (ev_done),
    .ev_len_err    (ev_len_err),
    .ev_desc_err   (ev_desc_err),
    .ev_tap_err    (ev_tap_err),
    .ev_orphan     (ev_orphan),
    .ev_reuse_miss (ev_reuse_miss),
    .ev_drop       (ev_drop),
    .slot_valid    (slot_valid),
    .host_req      (host_req),
    .host_addr     (host_addr),
    .host_ack      (host_ack),
    .host_rdata    (host_rdata)
  );

  // Stream input
  eq_tap_in u_tap_in (
    .clk         (clk),
    .hold_clk    (hold_clk),
    .rst_n       (core_rst_n),
    .enable      (enable),
    .tap_valid   (tap_valid),
    .tap_ready   (tap_ready),
    .tap_data    (tap_data),
    .tap_last    (tap_last),
    .fill_half   (fill_half),
    .fill_free   (fill_free),
    .taps_done   (taps_done),
    .taps_active (taps_active),
    .half_tag0   (half_tag0),
    .half_tag1   (half_tag1),
    .half_taps0  (half_taps0),
    .half_taps1  (half_taps1),
    .ev_desc_err (ev_desc_err),
    .ev_tap_err  (ev_tap_err),
    .busy        (hold_busy)
  );

  eq_sample_in u_sample_in (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .enable       (enable),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_data     (smp_data),
    .smp_last     (smp_last),
    .taps_done    (taps_done),
    .taps_active  (taps_active),
    .fill_half    (fill_half),
    .fill_free    (fill_free),
    .half_full    (half_full),
    .half_release (half_release),
    .buf_wr_en    (buf_wr_en),
    .buf_wr_half  (buf_wr_half),
    .buf_wr_addr  (buf_wr_addr),
    .buf_wr_data  (buf_wr_data),
    .ev_len_err   (ev_len_err),
    .ev_orphan    (ev_orphan),
    .ev_drop      (ev_drop),
    .filling      (filling)
  );

  eq_burst_buffer u_burst_buffer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .buf_wr_en   (buf_wr_en),
    .buf_wr_half (buf_wr_half),
    .buf_wr_addr (buf_wr_addr),
    .buf_wr_data (buf_wr_data),
    .buf_rd_en   (buf_rd_en),
    .buf_rd_half (buf_rd_half),
    .buf_rd_addr (buf_rd_addr),
    .buf_rd_data (buf_rd_data)
  );

  // Burst control
  eq_burst_ctrl u_burst_ctrl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .half_full        (half_full),
    .half_tag0        (half_tag0),
    .half_tag1        (half_tag1),
    .half_taps0       (half_taps0),
    .half_taps1       (half_taps1),
    .half_release     (half_release),
    .filling          (filling),
    .slot_valid       (slot_valid),
    .fit_start        (fit_start),
    .fit_mode         (fit_mode),
    .fit_slot         (fit_slot),
    .fit_tsc          (fit_tsc),
    .fit_half         (fit_half),
    .fit_taps         (fit_taps),
    .fit_release      (fit_release),
    .fit_g_valid      (g_valid),
    .fit_busy         (fit_busy),
    .trellis_start    (trellis_start),
    .trellis_tsc      (trellis_tsc),
    .trellis_busy     (trellis_busy),
    .trellis_done     (trellis_done),
    .trellis_dec_base (done_dec_base),
    .trellis_md_base  (done_md_base),
    .prev_busy        (prev_busy),
    .sova_start       (sova_start),
    .sova_dec_base    (sova_dec_base),
    .sova_md_base     (sova_md_base),
    .sova_slot        (sova_slot),
    .sova_busy        (sova_busy),
    .region_free      (region_free),
    .status           (status),
    .ev_reuse_miss    (ev_reuse_miss)
  );

  // Noise-predictive fit and sample whitening
  eq_fit u_fit (
    .clk           (fit_clk),
    .rst_n         (core_rst_n),
    .start         (fit_start),
    .mode          (fit_mode),
    .slot          (fit_slot),
    .tsc           (fit_tsc),
    .half          (fit_half),
    .taps          (fit_taps),
    .buf_rd_en     (buf_rd_en),
    .buf_rd_half   (buf_rd_half),
    .buf_rd_addr   (buf_rd_addr),
    .buf_rd_data   (buf_rd_data),
    .ps_en         (ps_en),
    .ps_we         (ps_we),
    .ps_addr       (ps_addr),
    .ps_wdata      (ps_wdata),
    .ps_rdata      (ps_rdata),
    .ps_slot_clear (ps_slot_clear),
    .ps_slot_set   (ps_slot_set),
    .g_valid       (g_valid),
    .g_taps        (g_taps),
    .w_valid       (w_valid),
    .w_ready       (w_ready),
    .w_data        (w_data),
    .buf_release   (fit_release),
    .busy          (fit_busy)
  );

  eq_pred_store u_pred_store (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .fit_en     (ps_en),
    .fit_we     (ps_we),
    .fit_addr   (ps_addr),
    .fit_wdata  (ps_wdata),
    .fit_rdata  (ps_rdata),
    .slot_clear (ps_slot_clear),
    .slot_set   (ps_slot_set),
    .slot_valid (slot_valid),
    .host_req   (host_req),
    .host_addr  (host_addr),
    .host_ack   (host_ack),
    .host_rdata (host_rdata)
  );

  // Reduced-state trellis
  eq_trellis #(
    .LANES (LANES)
  ) u_trellis (
    .clk           (trellis_clk),
    .rst_n         (core_rst_n),
    .start         (trellis_start),
    .tsc           (trellis_tsc),
    .g_taps        (g_taps),
    .w_valid       (w_valid),
    .w_ready       (w_ready),
    .w_data        (w_data),
    .dec_we        (dec_we),
    .dec_addr      (dec_addr),
    .dec_wdata     (dec_wdata),
    .md_we         (md_we),
    .md_addr       (md_addr),
    .md_wdata      (md_wdata),
    .prev_busy     (prev_busy),
    .busy          (trellis_busy),
    .done          (trellis_done),
    .done_dec_base (done_dec_base),
    .done_md_base  (done_md_base)
  );

  // Traceback and reliabilities
  eq_sova u_sova (
    .clk         (sova_clk),
    .rst_n       (core_rst_n),
    .start       (sova_start),
    .dec_base    (sova_dec_base),
    .md_base     (sova_md_base),
    .slot        (sova_slot),
    .dec_re      (dec_re),
    .dec_raddr   (dec_raddr),
    .dec_rdata   (dec_rdata),
    .md_re       (md_re),
    .md_raddr    (md_raddr),
    .md_grant    (md_grant),
    .md_rdata    (md_rdata),
    .soft_we     (soft_we),
    .soft_waddr  (soft_waddr),
    .soft_wdata  (soft_wdata),
    .region_free (region_free),
    .region_done (region_done),
    .region_id   (region_id),
    .region_slot (region_slot),
    .busy        (sova_busy)
  );

  // Soft output
  eq_soft_out u_soft_out (
    .clk         (soft_clk),
    .rst_n       (core_rst_n),
    .region_done (region_done),
    .region_id   (region_id),
    .region_slot (region_slot),
    .region_free (region_free),
    .soft_re     (soft_re),
    .soft_raddr  (soft_raddr),
    .soft_grant  (soft_grant),
    .soft_rdata  (soft_rdata),
    .soft_valid  (soft_valid),
    .soft_ready  (soft_ready),
    .soft_data   (soft_data),
    .soft_last   (soft_last),
    .ev_done     (ev_done),
    .busy        (soft_busy)
  );

  // Decision memory, trellis writes on port A and traceback reads on port B
  eq_sram_2p_256x32 u_decisions (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .wr_en   (dec_we),
    .wr_addr (dec_addr),
    .wr_data (dec_wdata),
    .rd_en   (dec_re),
    .rd_addr (dec_raddr),
    .rd_data (dec_rdata)
  );

  // Metric memory, a trellis write wins over a traceback read
  assign md_grant = ~md_we;

  eq_sram_256x64 u_metrics (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .en      (md_we | md_re),
    .we      (md_we),
    .addr    (md_we ? md_addr : md_raddr),
    .wdata   (md_wdata),
    .rdata   (md_rdata)
  );

  // Soft memory, a traceback write wins over an output read
  assign soft_grant = ~soft_we;

  eq_sram_256x32 u_soft_memory (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .en      (soft_we | soft_re),
    .we      (soft_we),
    .addr    (soft_we ? soft_waddr : soft_raddr),
    .wdata   (soft_wdata),
    .rdata   (soft_rdata)
  );

  // Spare groups for metal-only repair. The count must equal the grid places that
  // the floorplan finds, which stops on a difference.
  localparam int SPARE_GROUPS = 115;

  for (genvar g = 0; g < SPARE_GROUPS; g++) begin : g_spare
    eq_spare_group u_group (
      .clk     (clk),
      .rst_n   (core_rst_n),
      .scan_en (scan_en)
    );
  end

  // Tie off the scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
