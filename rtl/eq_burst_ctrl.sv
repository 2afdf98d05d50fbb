// Burst control

module eq_burst_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   half_full,
  input  logic [7:0]   half_tag0,
  input  logic [7:0]   half_tag1,
  input  logic [287:0] half_taps0,
  input  logic [287:0] half_taps1,
  output logic [1:0]   half_release,
  input  logic         filling,
  input  logic [4:0]   slot_valid,
  output logic         fit_start,
  output logic [1:0]   fit_mode,
  output logic [2:0]   fit_slot,
  output logic [2:0]   fit_tsc,
  output logic         fit_half,
  output logic [287:0] fit_taps,
  input  logic         fit_release,
  input  logic         fit_g_valid,
  input  logic         fit_busy,
  output logic         trellis_start,
  output logic [2:0]   trellis_tsc,
  input  logic         trellis_busy,
  input  logic         trellis_done,
  input  logic [7:0]   trellis_dec_base,
  input  logic [7:0]   trellis_md_base,
  output logic         prev_busy,
  output logic         sova_start,
  output logic [7:0]   sova_dec_base,
  output logic [7:0]   sova_md_base,
  output logic [2:0]   sova_slot,
  input  logic         sova_busy,
  input  logic [1:0]   region_free,
  output logic [7:0]   status,
  output logic         ev_reuse_miss
);

  logic       take_half;
  logic [7:0] take_tag;
  logic [1:0] take_mode;
  logic [2:0] take_slot;
  logic [7:0] valid_by_slot;
  logic       reuse_miss;
  logic       launch;
  logic       fit_waiting;
  logic       g_valid_seen;
  logic       g_rise;
  logic       trellis_running;
  logic [2:0] trellis_slot;
  logic       trellis_holding;
  logic       sova_start_seen;
  logic       sova_active;
  logic       sova_launch;
  logic       burst_present;

  // Resolve the mode of the next half
  assign take_tag = take_half ? half_tag1 : half_tag0;
  assign take_mode = take_tag[7:6];
  assign take_slot = take_tag[2:0];
  assign valid_by_slot = {3'b000, slot_valid};
  assign reuse_miss = (take_mode == 2'd1) & ~valid_by_slot[take_slot];

  // Start a fit once the trellis before it has finished
  assign launch = half_full[take_half] & ~fit_waiting & ~fit_busy & ~trellis_running & ~trellis_busy & ~trellis_holding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_half <= 1'b0;
      fit_start <= 1'b0;
      fit_mode <= '0;
      fit_slot <= '0;
      fit_tsc <= '0;
      fit_half <= 1'b0;
      ev_reuse_miss <= 1'b0;
    end else begin
      fit_start <= launch;
      ev_reuse_miss <= launch & reuse_miss;
      if (launch) begin
        take_half <= ~take_half;
        fit_mode <= reuse_miss ? 2'd0 : take_mode;
        fit_slot <= take_slot;
        fit_tsc <= take_tag[5:3];
        fit_half <= take_half;
      end
    end
  end

  // Pass the taps of the half in work, through a copy of the half select for each 24 bits.
  // fit_half alone drove about 450 loads across the fit, and keep stops synthesis from
  // merging the copies back into it.
  for (genvar group = 0; group < 12; group++) begin : g_taps_half
    logic select;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select <= 1'b0;
      end else if (launch) begin
        select <= take_half;
      end
    end

    assign fit_taps[24 * group +: 24] = select ? half_taps1[24 * group +: 24] : half_taps0[24 * group +: 24];
  end

  // Free the half after its last buffer read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_release <= '0;
    end else begin
      half_release <= {fit_release & fit_half, fit_release & ~fit_half};
    end
  end

  // Start the trellis when the whitened taps appear
  assign g_rise = fit_g_valid & ~g_valid_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g_valid_seen <= 1'b0;
      fit_waiting <= 1'b0;
      trellis_start <= 1'b0;
      trellis_running <= 1'b0;
      trellis_tsc <= '0;
      trellis_slot <= '0;
    end else begin
      g_valid_seen <= fit_g_valid;
      trellis_start <= fit_waiting & g_rise;
      if (launch) begin
        fit_waiting <= 1'b1;
      end else if (g_rise) begin
        fit_waiting <= 1'b0;
      end
      if (fit_waiting & g_rise) begin
        trellis_running <= 1'b1;
        trellis_tsc <= fit_tsc;
        trellis_slot <= fit_slot;
      end else if (trellis_done) begin
        trellis_running <= 1'b0;
      end
    end
  end

  // Hand a finished trellis to the traceback, or hold it
  assign sova_active = sova_busy | sova_start | sova_start_seen;
  assign sova_launch = (trellis_done | trellis_holding) & ~sova_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trellis_holding <= 1'b0;
      sova_start <= 1'b0;
      sova_start_seen <= 1'b0;
      sova_dec_base <= '0;
      sova_md_base <= '0;
      sova_slot <= '0;
    end else begin
      sova_start <= sova_launch;
      sova_start_seen <= sova_start;
      if (trellis_done) begin
        sova_dec_base <= trellis_dec_base;
        sova_md_base <= trellis_md_base;
        sova_slot <= trellis_slot;
      end
      if (sova_launch) begin
        trellis_holding <= 1'b0;
      end else if (trellis_done) begin
        trellis_holding <= 1'b1;
      end
    end
  end

  assign prev_busy = sova_active | trellis_holding;

  // Collect the status bits
  assign burst_present = filling | (|half_full) | fit_waiting | fit_busy | trellis_running | trellis_busy | trellis_holding | sova_active | ~(&region_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status[0] <= burst_present;
      status[2:1] <= half_full;
      status[3] <= fit_waiting | fit_busy;
      status[4] <= trellis_running | trellis_busy;
      status[5] <= sova_active | trellis_holding;
      status[7:6] <= ~region_free;
    end
  end

endmodule
