// APB bridge

module eq_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  output logic        req,
  output logic [11:0] hold_addr,
  output logic        hold_write,
  output logic [31:0] hold_wdata,
  input  logic        ack,
  input  logic [31:0] resp_rdata,
  input  logic        resp_err,
  input  logic        irq_level,
  input  logic        core_rst_n
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_HOLD = 3'd1;
  localparam logic [2:0] STATE_WAIT = 3'd2;
  localparam logic [2:0] STATE_ABORT = 3'd3;
  localparam logic [2:0] STATE_DONE = 3'd4;

  logic [2:0] state;
  logic [1:0] age;
  logic       acknowledged;
  logic       core_ready;
  logic       start;
  logic       raise;

  // Bring the acknowledge, core reset state and interrupt into pclk
  eq_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (ack),
    .q     (acknowledged)
  );

  eq_sync u_core_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  eq_sync u_irq_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (irq_level),
    .q     (irq)
  );

  // Start on psel alone once the last acknowledge has gone
  assign start = (state == STATE_IDLE) & apb_psel & ~acknowledged;
  assign raise = (start | (state == STATE_HOLD)) & core_ready;

  // Hold the access for the core while the request is up
  always_ff @(posedge pclk) begin
    if (raise) begin
      hold_addr <= {apb_paddr[11:2], 2'b00};
      hold_write <= apb_pwrite;
      hold_wdata <= apb_pwdata;
    end
  end

  // Run the request through the four phases
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      state <= STATE_IDLE;
      age <= '0;
      req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      if (age != 2'd2) begin
        age <= age + 2'd1;
      end
      case (state)
        STATE_IDLE: begin
          apb_pready <= 1'b0;
          if (start) begin
            age <= '0;
            req <= core_ready;
            state <= core_ready ? STATE_WAIT : STATE_HOLD;
          end
        end
        // Wait up to three cycles for a core that left reset with the bridge. Its reset state reaches pclk two cycles late.
        STATE_HOLD: begin
          if (core_ready) begin
            req <= 1'b1;
            state <= STATE_WAIT;
          end else if (age == 2'd2) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
            state <= STATE_DONE;
          end
        end
        STATE_WAIT: begin
          if (acknowledged) begin
            req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= resp_err;
            apb_prdata <= resp_rdata;
            state <= STATE_DONE;
          end else if (!core_ready) begin
            req <= 1'b0;
            state <= STATE_ABORT;
          end
        end
        STATE_ABORT: begin
          if (age == 2'd2) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
            state <= STATE_DONE;
          end
        end
        default: begin
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
          state <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule
