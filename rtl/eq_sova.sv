// Traceback and soft output

module eq_sova (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [7:0]  dec_base,
  input  logic [7:0]  md_base,
  input  logic [2:0]  slot,
  output logic        dec_re,
  output logic [7:0]  dec_raddr,
  input  logic [31:0] dec_rdata,
  output logic        md_re,
  output logic [7:0]  md_raddr,
  input  logic        md_grant,
  input  logic [63:0] md_rdata,
  output logic        soft_we,
  output logic [7:0]  soft_waddr,
  output logic [31:0] soft_wdata,
  input  logic [1:0]  region_free,
  output logic        region_done,
  output logic        region_id,
  output logic [2:0]  region_slot,
  output logic        busy
);

  localparam logic [7:0] START_STEP = 8'd147;
  localparam logic [7:0] LAST_STEP = 8'd4;
  localparam logic [7:0] STEP_COUNT = 8'd144;
  localparam logic [6:0] LAST_INDEX = 7'd115;
  localparam int         TRACERS = 7;
  localparam int         DEC_DEPTH = 8;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_REGION,
    RUN
  } state_t;

  // bits d(3i+2), d(3i+1), d(3i) of a symbol
  function automatic logic [2:0] symbol_bits(input logic [2:0] symbol);
    logic [2:0] bits;
    case (symbol)
      3'd0:    bits = 3'b111;
      3'd1:    bits = 3'b110;
      3'd2:    bits = 3'b010;
      3'd3:    bits = 3'b000;
      3'd4:    bits = 3'b100;
      3'd5:    bits = 3'b101;
      3'd6:    bits = 3'b001;
      default: bits = 3'b011;
    endcase
    return bits;
  endfunction

  function automatic logic [4:0] min5(input logic [4:0] a, input logic [4:0] b);
    return (a < b) ? a : b;
  endfunction

  // track the burst and its region
  state_t     state;
  logic       region;
  logic [2:0] slot_hold;
  logic       out_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      region <= 1'b0;
      slot_hold <= 3'd0;
      region_done <= 1'b0;
    end else begin
      region_done <= out_last;
      if (region_done) begin
        region <= ~region;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT_REGION;
            slot_hold <= slot;
          end
        end
        // Wait for the region before the first read rather than before the
        // first write, so that the pipeline never has to hold a symbol.
        WAIT_REGION: begin
          if (region_free[region]) begin
            state <= RUN;
          end
        end
        default: begin
          if (out_last) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign busy = (state != IDLE);
  assign region_id = region;
  assign region_slot = slot_hold;

  logic launch;

  assign launch = (state == IDLE) & start;

  // read decision words for steps 147 down to 4
  // The read port cannot be stalled, so a read is issued only while the queue
  // has room for it and every read still in flight.
  logic [7:0] reads_left;
  logic [3:0] credit;
  logic [2:0] read_pending;
  logic       issue;
  logic       pop;

  assign issue = (state == RUN) & (reads_left != 8'd0) & ~credit[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_re <= 1'b0;
      dec_raddr <= 8'd0;
      reads_left <= 8'd0;
      credit <= 4'd0;
      read_pending <= 3'd0;
    end else begin
      dec_re <= issue;
      read_pending <= {read_pending[1:0], dec_re};
      credit <= credit + {3'd0, issue} - {3'd0, pop};
      if (launch) begin
        dec_raddr <= dec_base + START_STEP;
        reads_left <= STEP_COUNT;
      end else begin
        if (dec_re) begin
          dec_raddr <= dec_raddr - 8'd1;
        end
        if (issue) begin
          reads_left <= reads_left - 8'd1;
        end
      end
    end
  end

  // queue decision words ahead of the traceback
  logic [23:0] dec_queue [DEC_DEPTH];
  logic [2:0]  queue_wr;
  logic [2:0]  queue_rd;
  logic [3:0]  queue_count;
  logic [23:0] dec_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEC_DEPTH; i++) begin
        dec_queue[i] <= 24'd0;
      end
      queue_wr <= 3'd0;
      queue_rd <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (read_pending[2]) begin
        dec_queue[queue_wr] <= dec_rdata[23:0];
        queue_wr <= queue_wr + 3'd1;
      end
      if (pop) begin
        queue_rd <= queue_rd + 3'd1;
      end
      queue_count <= queue_count + {3'd0, read_pending[2]} - {3'd0, pop};
    end
  end

  assign dec_head = dec_queue[queue_rd];

  // trace the survivor back one step a cycle
  logic [7:0] step;
  logic [2:0] state_now;
  logic [6:0] field_index;
  logic [7:0] md_pointer;
  logic       step_compares;
  logic [2:0] state_prev;

  assign step_compares = (step <= 8'd61) | ((step >= 8'd88) & (step <= 8'd145));
  assign state_prev = dec_head[3*state_now +: 3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 8'd0;
      state_now <= 3'd0;
      field_index <= 7'd0;
      md_pointer <= 8'd0;
    end else if (launch) begin
      step <= START_STEP;
      state_now <= 3'd0;
      field_index <= LAST_INDEX;
      md_pointer <= md_base + {LAST_INDEX, 1'b0};
    end else if (pop) begin
      step <= step - 8'd1;
      state_now <= state_prev;
      if (step_compares) begin
        field_index <= field_index - 7'd1;
        md_pointer <= md_pointer - 8'd2;
      end
    end
  end

  // hold the metric read until it is granted
  logic        req_valid;
  logic        req_advance;
  logic        req_free;
  logic [6:0]  req_index;
  logic [2:0]  req_now;
  logic [2:0]  req_prev;
  logic [23:0] req_dec;
  logic        req_last;

  assign req_advance = req_valid & (~md_re | md_grant);
  assign req_free = ~req_valid | req_advance;
  assign pop = (queue_count != 4'd0) & req_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      md_re <= 1'b0;
      md_raddr <= 8'd0;
      req_index <= 7'd0;
      req_now <= 3'd0;
      req_prev <= 3'd0;
      req_dec <= 24'd0;
      req_last <= 1'b0;
    end else if (pop) begin
      req_valid <= 1'b1;
      md_re <= step_compares;
      md_raddr <= md_pointer + {7'd0, state_now[2]};
      req_index <= field_index;
      req_now <= state_now;
      req_prev <= state_prev;
      req_dec <= dec_head;
      req_last <= (step == LAST_STEP);
    end else if (req_advance) begin
      req_valid <= 1'b0;
      md_re <= 1'b0;
    end
  end

  // delay each step by the metric read latency
  logic        line_valid    [3];
  logic        line_compares [3];
  logic [6:0]  line_index    [3];
  logic [2:0]  line_now      [3];
  logic [2:0]  line_prev     [3];
  logic [23:0] line_dec      [3];
  logic        line_last     [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        line_valid[i] <= 1'b0;
        line_compares[i] <= 1'b0;
        line_index[i] <= 7'd0;
        line_now[i] <= 3'd0;
        line_prev[i] <= 3'd0;
        line_dec[i] <= 24'd0;
        line_last[i] <= 1'b0;
      end
    end else begin
      line_valid[0] <= req_advance;
      line_compares[0] <= md_re;
      line_index[0] <= req_index;
      line_now[0] <= req_now;
      line_prev[0] <= req_prev;
      line_dec[0] <= req_dec;
      line_last[0] <= req_last;
      for (int i = 1; i < 3; i++) begin
        line_valid[i] <= line_valid[i-1];
        line_compares[i] <= line_compares[i-1];
        line_index[i] <= line_index[i-1];
        line_now[i] <= line_now[i-1];
        line_prev[i] <= line_prev[i-1];
        line_dec[i] <= line_dec[i-1];
        line_last[i] <= line_last[i-1];
      end
    end
  end

  // unpack the field of the survivor state
  logic        valid;
  logic        compares;
  logic [2:0]  hard;
  logic [15:0] field;
  logic [2:0]  competitor;
  logic [4:0]  dc;
  logic [4:0]  q_lo;
  logic [4:0]  q_hi;
  logic [2:0]  agree;

  assign valid = line_valid[2];
  assign compares = line_compares[2];
  assign hard = symbol_bits(line_prev[2]);
  assign field = md_rdata[16*line_now[2][1:0] +: 16];
  assign competitor = field[15:13];
  assign dc = field[12:8];
  assign q_lo = {field[7:4], 1'b1};
  assign q_hi = {field[3:0], 1'b1};
  assign agree = ~(symbol_bits(competitor) ^ hard);

  // bound the symbol before the step from its own field
  logic       first_agrees;
  logic       both_agree;
  logic [4:0] local_bound [3];

  assign first_agrees = agree[0] | agree[1];
  assign both_agree = agree[0] & agree[1];
  assign local_bound[0] = ~compares ? 5'd31 : agree[0] ? q_lo : dc;
  assign local_bound[1] = ~compares ? 5'd31 : ~agree[1] ? dc : agree[0] ? q_hi : q_lo;
  assign local_bound[2] = ~compares ? 5'd31 : ~agree[2] ? dc : both_agree ? 5'd31 : first_agrees ? q_hi : q_lo;

  // step every tracer back through the same decision word
  // Tracers move in lockstep with the traceback, so in each step all of them
  // read this step's decision word and bound only the symbol before it. That
  // symbol is then final and no reliability store is needed.
  logic       tracer_valid [TRACERS];
  logic [2:0] tracer_state [TRACERS];
  logic [4:0] tracer_dc    [TRACERS];
  logic [2:0] tracer_next  [TRACERS];
  logic       tracer_keep  [TRACERS];
  logic [4:0] tracer_bound [TRACERS][3];

  always_comb begin
    for (int t = 0; t < TRACERS; t++) begin
      logic [2:0] differ;
      tracer_next[t] = line_dec[2][3*tracer_state[t] +: 3];
      differ = symbol_bits(tracer_next[t]) ^ hard;
      tracer_keep[t] = tracer_valid[t] & (differ != 3'd0);
      for (int b = 0; b < 3; b++) begin
        tracer_bound[t][b] = (tracer_valid[t] & differ[b]) ? tracer_dc[t] : 5'd31;
      end
    end
  end

  // age the tracers and launch one from a comparing step
  // Slot t holds the tracer launched t+1 steps ago, so slot 6 makes the
  // seventh and last look-up. Tracers left from the previous burst are
  // cleared at start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TRACERS; t++) begin
        tracer_valid[t] <= 1'b0;
        tracer_state[t] <= 3'd0;
        tracer_dc[t] <= 5'd0;
      end
    end else if (launch) begin
      for (int t = 0; t < TRACERS; t++) begin
        tracer_valid[t] <= 1'b0;
      end
    end else if (valid) begin
      tracer_valid[0] <= compares;
      tracer_state[0] <= competitor;
      tracer_dc[0] <= dc;
      for (int t = 1; t < TRACERS; t++) begin
        tracer_valid[t] <= tracer_keep[t-1];
        tracer_state[t] <= tracer_next[t-1];
        tracer_dc[t] <= tracer_dc[t-1];
      end
    end
  end

  // register the bounds of the finished symbol
  logic       bound_we;
  logic [7:0] bound_addr;
  logic [2:0] bound_hard;
  logic       bound_last;
  logic [4:0] bound [TRACERS+1][3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bound_we <= 1'b0;
      bound_addr <= 8'd0;
      bound_hard <= 3'd0;
      bound_last <= 1'b0;
      for (int t = 0; t <= TRACERS; t++) begin
        for (int b = 0; b < 3; b++) begin
          bound[t][b] <= 5'd31;
        end
      end
    end else begin
      bound_we <= valid & compares;
      bound_addr <= {region, line_index[2]};
      bound_hard <= hard;
      bound_last <= valid & line_last[2];
      for (int t = 0; t < TRACERS; t++) begin
        for (int b = 0; b < 3; b++) begin
          bound[t][b] <= tracer_bound[t][b];
        end
      end
      for (int b = 0; b < 3; b++) begin
        bound[TRACERS][b] <= local_bound[b];
      end
    end
  end

  // take the smallest bound of each bit
  logic [4:0] reliability [3];

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      logic [4:0] pair [4];
      logic [4:0] quad [2];
      for (int i = 0; i < 4; i++) begin
        pair[i] = min5(bound[2*i][b], bound[2*i+1][b]);
      end
      for (int i = 0; i < 2; i++) begin
        quad[i] = min5(pair[2*i], pair[2*i+1]);
      end
      reliability[b] = min5(quad[0], quad[1]);
    end
  end

  // write the soft word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_we <= 1'b0;
      soft_waddr <= 8'd0;
      soft_wdata <= 32'd0;
      out_last <= 1'b0;
    end else begin
      soft_we <= bound_we;
      soft_waddr <= bound_addr;
      soft_wdata <= {11'd0, bound_hard, bound_hard[2], reliability[2], bound_hard[1], reliability[1], bound_hard[0], reliability[0]};
      out_last <= bound_last;
    end
  end

endmodule
