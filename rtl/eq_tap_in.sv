// Tap stream input

module eq_tap_in (
  input  logic         clk,
  input  logic         hold_clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         tap_valid,
  output logic         tap_ready,
  input  logic [47:0]  tap_data,
  input  logic         tap_last,
  input  logic         fill_half,
  input  logic         fill_free,
  output logic         taps_done,
  output logic         taps_active,
  output logic [7:0]   half_tag0,
  output logic [7:0]   half_tag1,
  output logic [287:0] half_taps0,
  output logic [287:0] half_taps1,
  output logic         ev_desc_err,
  output logic         ev_tap_err,
  output logic         busy
);

  logic       running;
  logic [2:0] beat;
  logic       skipping;
  logic       descriptor_bad;
  logic       offered;
  logic       accept;
  logic       keep_beat;
  logic       last_beat;
  logic       early_last;
  logic       missing_last;
  logic       write_half0;
  logic       write_half1;
  logic [2:0] tap_index;

  // Open the port one cycle after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // Take beats only into a free fill half
  assign tap_ready = running & enable & fill_free;
  assign accept = tap_valid & tap_ready;
  assign keep_beat = accept & ~skipping;
  assign last_beat = beat == 3'd6;
  assign early_last = keep_beat & tap_last & ~last_beat;
  assign missing_last = keep_beat & ~tap_last & last_beat;
  assign taps_done = keep_beat & tap_last & last_beat & ~descriptor_bad;

  // Count beats of the tap set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
      skipping <= 1'b0;
      descriptor_bad <= 1'b0;
      offered <= 1'b0;
      ev_desc_err <= 1'b0;
      ev_tap_err <= 1'b0;
    end else begin
      offered <= tap_valid;
      ev_desc_err <= keep_beat & tap_last & last_beat & descriptor_bad;
      ev_tap_err <= early_last | missing_last;
      if (accept & skipping) begin
        skipping <= ~tap_last;
      end
      if (keep_beat) begin
        if (tap_last | last_beat) begin
          beat <= '0;
        end else begin
          beat <= beat + 3'd1;
        end
        if (beat == 3'd0) begin
          descriptor_bad <= (tap_data[2:0] > 3'd4) | (tap_data[7:6] == 2'd3);
        end
        skipping <= missing_last;
      end
    end
  end

  // Hold off a first sample while a tap set is offered or under way
  assign taps_active = offered | (beat != 3'd0);

  // Run the holder clock whenever a beat is offered
  assign busy = tap_valid;

  // Write the descriptor and taps into the fill half
  assign write_half0 = keep_beat & ~fill_half;
  assign write_half1 = keep_beat & fill_half;
  assign tap_index = beat - 3'd1;

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_tag0 <= '0;
      half_taps0 <= '0;
    end else if (write_half0) begin
      if (beat == 3'd0) begin
        half_tag0 <= tap_data[7:0];
      end else begin
        for (int n = 0; n < 6; n++) begin
          if (tap_index == 3'(n)) begin
            half_taps0[48*n +: 48] <= tap_data;
          end
        end
      end
    end
  end

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_tag1 <= '0;
      half_taps1 <= '0;
    end else if (write_half1) begin
      if (beat == 3'd0) begin
        half_tag1 <= tap_data[7:0];
      end else begin
        for (int n = 0; n < 6; n++) begin
          if (tap_index == 3'(n)) begin
            half_taps1[48*n +: 48] <= tap_data;
          end
        end
      end
    end
  end

endmodule
