// Soft output stream

module eq_soft_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        region_done,
  input  logic        region_id,
  input  logic [2:0]  region_slot,
  output logic [1:0]  region_free,
  output logic        soft_re,
  output logic [7:0]  soft_raddr,
  input  logic        soft_grant,
  input  logic [31:0] soft_rdata,
  output logic        soft_valid,
  input  logic        soft_ready,
  output logic [23:0] soft_data,
  output logic        soft_last,
  output logic        ev_done,
  output logic        busy
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic        region;
    logic        last;
    logic [2:0]  slot;
    logic [20:0] bits;
  } beat_t;

  logic [1:0]  region_full;
  logic [2:0]  slot_of_region [2];
  logic [1:0]  queue_count;
  logic        queue_head;
  logic        queue_next;
  logic        queue_pop;
  logic        reading;
  logic        read_region;
  logic [6:0]  read_index;
  logic [2:0]  read_slot;
  logic        read_taken;
  logic        read_final;
  logic [2:0]  stage_valid;
  logic [2:0]  stage_region;
  logic [2:0]  stage_last;
  logic [2:0]  stage_slot [3];
  beat_t       queue [DEPTH];
  logic [2:0]  beat_count;
  logic [2:0]  outstanding;
  logic        push;
  logic        pop;
  logic [2:0]  write_index;
  beat_t       incoming;

  // Mark a region full until its last beat has left
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_full <= '0;
      slot_of_region[0] <= '0;
      slot_of_region[1] <= '0;
    end else begin
      for (int region = 0; region < 2; region++) begin
        if (region_done & (region_id == 1'(region))) begin
          region_full[region] <= 1'b1;
          slot_of_region[region] <= region_slot;
        end else if (pop & soft_last & (queue[0].region == 1'(region))) begin
          region_full[region] <= 1'b0;
        end
      end
    end
  end

  // A region counts as taken from the traceback's done pulse, the cycle
  // before region_full rises, so that STATUS shows no gap between the
  // traceback and the region.
  assign region_free = ~(region_full | {region_done & region_id, region_done & ~region_id});

  // Queue completed regions in order
  assign queue_pop = ~reading & (queue_count != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_head <= 1'b0;
      queue_next <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, region_done} - {1'b0, queue_pop};
      if (queue_pop) begin
        queue_head <= queue_next;
      end
      if (region_done) begin
        if (queue_count == {1'b0, queue_pop}) begin
          queue_head <= region_id;
        end else begin
          queue_next <= region_id;
        end
      end
    end
  end

  // Read the region forwards, one word a cycle
  assign outstanding = beat_count + {2'b00, stage_valid[0]} + {2'b00, stage_valid[1]} + {2'b00, stage_valid[2]};
  assign soft_re = reading & ((outstanding != DEPTH[2:0]) | pop);
  assign soft_raddr = {read_region, read_index};
  assign read_taken = soft_re & soft_grant;
  assign read_final = read_index == 7'd115;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_region <= 1'b0;
      read_index <= '0;
      read_slot <= '0;
    end else begin
      if (queue_pop) begin
        reading <= 1'b1;
        read_region <= queue_head;
        read_index <= '0;
        read_slot <= slot_of_region[queue_head];
      end else if (read_taken) begin
        read_index <= read_index + 7'd1;
        if (read_final) begin
          reading <= 1'b0;
        end
      end
    end
  end

  // Carry each read to its data cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_region <= '0;
      stage_last <= '0;
      for (int stage = 0; stage < 3; stage++) begin
        stage_slot[stage] <= '0;
      end
    end else begin
      stage_valid <= {stage_valid[1:0], read_taken};
      stage_region <= {stage_region[1:0], read_region};
      stage_last <= {stage_last[1:0], read_final};
      stage_slot[0] <= read_slot;
      stage_slot[1] <= stage_slot[0];
      stage_slot[2] <= stage_slot[1];
    end
  end

  // Queue the returned words in front of the port
  assign push = stage_valid[2];
  assign pop = soft_valid & soft_ready;
  assign write_index = pop ? beat_count - 3'd1 : beat_count;
  assign incoming.region = stage_region[2];
  assign incoming.last = stage_last[2];
  assign incoming.slot = stage_slot[2];
  assign incoming.bits = soft_rdata[20:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        queue[entry] <= '0;
      end
    end else begin
      beat_count <= beat_count + {2'b00, push} - {2'b00, pop};
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (push & (write_index == entry[2:0])) begin
          queue[entry] <= incoming;
        end else if (pop & (entry < DEPTH - 1)) begin
          queue[entry] <= queue[(entry + 1) % DEPTH];
        end
      end
    end
  end

  // Drive the port from the head entry
  assign soft_valid = beat_count != 3'd0;
  assign soft_data = {queue[0].slot, queue[0].bits};
  assign soft_last = queue[0].last;

  // Report each drained burst
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_done <= 1'b0;
    end else begin
      ev_done <= pop & soft_last;
    end
  end

  // Keep the branch clocked while anything is in flight
  assign busy = (|region_full) | reading | (|stage_valid) | soft_valid | ev_done;

endmodule
