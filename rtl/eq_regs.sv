// Register file

module eq_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic [11:0] hold_addr,
  input  logic        hold_write,
  input  logic [31:0] hold_wdata,
  output logic        ack,
  output logic [31:0] resp_rdata,
  output logic        resp_err,
  output logic        irq_level,
  output logic        enable,
  input  logic [7:0]  status,
  input  logic        ev_done,
  input  logic        ev_len_err,
  input  logic        ev_desc_err,
  input  logic        ev_tap_err,
  input  logic        ev_orphan,
  input  logic        ev_reuse_miss,
  input  logic        ev_drop,
  input  logic [4:0]  slot_valid,
  output logic        host_req,
  output logic [5:0]  host_addr,
  input  logic        host_ack,
  input  logic [63:0] host_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4D51_0200;

  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_CTRL = 3'd1;
  localparam logic [2:0] REG_STATUS = 3'd2;
  localparam logic [2:0] REG_IRQ_STATUS = 3'd3;
  localparam logic [2:0] REG_IRQ_ENABLE = 3'd4;
  localparam logic [2:0] REG_BURST_COUNT = 3'd5;
  localparam logic [2:0] REG_DROP_COUNT = 3'd6;
  localparam logic [2:0] REG_SLOT_VALID = 3'd7;

  logic        request;
  logic        armed;
  logic        store_wait;
  logic        serve;
  logic        is_register;
  logic        is_irq_set;
  logic        is_store;
  logic [2:0]  index;
  logic        writable;
  logic        access_error;
  logic        register_write;
  logic [5:0]  events;
  logic [5:0]  irq_status;
  logic [5:0]  irq_enable;
  logic [5:0]  clear_mask;
  logic [5:0]  set_mask;
  logic        register_read;
  logic        clear_burst_count;
  logic        clear_drop_count;
  logic [15:0] burst_count;
  logic [15:0] drop_count;
  logic [31:0] read_value;

  // Bring the request into the core clock
  eq_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (request)
  );

  // Serve only after the request has been seen low since reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request) begin
      armed <= 1'b1;
    end
  end

  assign serve = request & armed & ~ack & ~store_wait;

  // Decode the held address, with IRQ_SET alone above the first eight registers
  assign is_irq_set = hold_addr[11:2] == 10'h008;
  assign is_register = (hold_addr[11:5] == 7'd0) | is_irq_set;
  assign is_store = hold_addr[11:9] == 3'b100;
  assign index = hold_addr[4:2];
  assign writable = is_irq_set | (index == REG_CTRL) | (index == REG_IRQ_STATUS) | (index == REG_IRQ_ENABLE);
  assign access_error = ~(is_register | is_store) | (hold_write & ~(is_register & writable));
  assign register_write = serve & hold_write & ~access_error;
  assign register_read = serve & ~hold_write & is_register;

  // Select the read value
  always_comb begin
    case (index)
      REG_ID: read_value = is_irq_set ? 32'd0 : ID_VALUE;
      REG_CTRL: read_value = {31'd0, enable};
      REG_STATUS: read_value = {24'd0, status};
      REG_IRQ_STATUS: read_value = {26'd0, irq_status};
      REG_IRQ_ENABLE: read_value = {26'd0, irq_enable};
      REG_BURST_COUNT: read_value = {16'd0, burst_count};
      REG_DROP_COUNT: read_value = {16'd0, drop_count};
      REG_SLOT_VALID: read_value = {27'd0, slot_valid};
    endcase
  end

  // Answer a register access at once and a store read after the store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
      store_wait <= 1'b0;
      host_req <= 1'b0;
      host_addr <= '0;
    end else begin
      if (serve & is_store & ~hold_write) begin
        store_wait <= 1'b1;
        host_req <= 1'b1;
        host_addr <= hold_addr[8:3];
      end else if (serve) begin
        ack <= 1'b1;
      end else if (store_wait & host_ack) begin
        store_wait <= 1'b0;
        host_req <= 1'b0;
        ack <= 1'b1;
      end else if (ack & ~request) begin
        ack <= 1'b0;
      end
    end
  end

  // Load the response before the acknowledge rises
  always_ff @(posedge clk) begin
    if (serve & ~(is_store & ~hold_write)) begin
      resp_rdata <= (access_error | hold_write) ? 32'd0 : read_value;
      resp_err <= access_error;
    end else if (store_wait & host_ack) begin
      resp_rdata <= hold_addr[2] ? host_rdata[63:32] : host_rdata[31:0];
      resp_err <= 1'b0;
    end
  end

  // Update the control and enable registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b1;
      irq_enable <= '0;
    end else if (register_write) begin
      if (index == REG_CTRL) begin
        enable <= hold_wdata[0];
      end
      if (index == REG_IRQ_ENABLE) begin
        irq_enable <= hold_wdata[5:0];
      end
    end
  end

  // Set status bits on events and IRQ_SET writes, clear on a write of 1, the event first
  assign events = {ev_reuse_miss, ev_orphan, ev_tap_err, ev_desc_err, ev_len_err, ev_done};
  assign clear_mask = (register_write & (index == REG_IRQ_STATUS)) ? hold_wdata[5:0] : 6'd0;
  assign set_mask = (serve & hold_write & is_irq_set) ? hold_wdata[5:0] : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_level <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~clear_mask) | events | set_mask;
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // Count completed and dropped bursts, and restart a count when it is read
  assign clear_burst_count = register_read & (index == REG_BURST_COUNT);
  assign clear_drop_count = register_read & (index == REG_DROP_COUNT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_count <= '0;
      drop_count <= '0;
    end else begin
      burst_count <= (clear_burst_count ? 16'd0 : burst_count) + {15'd0, ev_done};
      drop_count <= (clear_drop_count ? 16'd0 : drop_count) + {15'd0, ev_drop};
    end
  end

endmodule
