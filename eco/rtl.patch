--- a/rtl/eq_regs.sv
+++ b/rtl/eq_regs.sv
@@ -27,7 +27,7 @@
   input  logic [63:0] host_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4D51_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4D51_0102;
 
   localparam logic [2:0] REG_ID = 3'd0;
   localparam logic [2:0] REG_CTRL = 3'd1;
@@ -43,6 +43,7 @@
   logic        store_wait;
   logic        serve;
   logic        is_register;
+  logic        is_irq_set;
   logic        is_store;
   logic [2:0]  index;
   logic        writable;
@@ -52,6 +53,10 @@
   logic [5:0]  irq_status;
   logic [5:0]  irq_enable;
   logic [5:0]  clear_mask;
+  logic [5:0]  set_mask;
+  logic        register_read;
+  logic        clear_burst_count;
+  logic        clear_drop_count;
   logic [15:0] burst_count;
   logic [15:0] drop_count;
   logic [31:0] read_value;
@@ -75,18 +80,20 @@
 
   assign serve = request & armed & ~ack & ~store_wait;
 
-  // Decode the held address
-  assign is_register = hold_addr[11:5] == 7'd0;
+  // Decode the held address, with IRQ_SET alone above the first eight registers
+  assign is_irq_set = hold_addr[11:2] == 10'h008;
+  assign is_register = (hold_addr[11:5] == 7'd0) | is_irq_set;
   assign is_store = hold_addr[11:9] == 3'b100;
   assign index = hold_addr[4:2];
-  assign writable = (index == REG_CTRL) | (index == REG_IRQ_STATUS) | (index == REG_IRQ_ENABLE);
+  assign writable = is_irq_set | (index == REG_CTRL) | (index == REG_IRQ_STATUS) | (index == REG_IRQ_ENABLE);
   assign access_error = ~(is_register | is_store) | (hold_write & ~(is_register & writable));
   assign register_write = serve & hold_write & ~access_error;
+  assign register_read = serve & ~hold_write & is_register;
 
   // Select the read value
   always_comb begin
     case (index)
-      REG_ID: read_value = ID_VALUE;
+      REG_ID: read_value = is_irq_set ? 32'd0 : ID_VALUE;
       REG_CTRL: read_value = {31'd0, enable};
       REG_STATUS: read_value = {24'd0, status};
       REG_IRQ_STATUS: read_value = {26'd0, irq_status};
@@ -147,28 +154,32 @@
     end
   end
 
-  // Set status bits on events, clear on a write of 1, the event first
+  // Set status bits on events and IRQ_SET writes, clear on a write of 1, the event first
   assign events = {ev_reuse_miss, ev_orphan, ev_tap_err, ev_desc_err, ev_len_err, ev_done};
   assign clear_mask = (register_write & (index == REG_IRQ_STATUS)) ? hold_wdata[5:0] : 6'd0;
+  assign set_mask = (serve & hold_write & is_irq_set) ? hold_wdata[5:0] : 6'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       irq_status <= '0;
       irq_level <= 1'b0;
     end else begin
-      irq_status <= (irq_status & ~clear_mask) | events;
+      irq_status <= (irq_status & ~clear_mask) | events | set_mask;
       irq_level <= |(irq_status & irq_enable);
     end
   end
 
-  // Count completed and dropped bursts
+  // Count completed and dropped bursts, and restart a count when it is read
+  assign clear_burst_count = register_read & (index == REG_BURST_COUNT);
+  assign clear_drop_count = register_read & (index == REG_DROP_COUNT);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       burst_count <= '0;
       drop_count <= '0;
     end else begin
-      burst_count <= burst_count + {15'd0, ev_done};
-      drop_count <= drop_count + {15'd0, ev_drop};
+      burst_count <= (clear_burst_count ? 16'd0 : burst_count) + {15'd0, ev_done};
+      drop_count <= (clear_drop_count ? 16'd0 : drop_count) + {15'd0, ev_drop};
     end
   end
 
