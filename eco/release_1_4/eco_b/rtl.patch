diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index 59ab5fb..1daf2f9 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -117,6 +117,7 @@ module register_file
   logic write_irq_enable;
   logic write_active;
   logic write_tick_divider;
+  logic write_late_limit;
   logic write_xbar_matrix;
   logic write_ctx_data;
   logic write_ctx_cmd;
@@ -130,6 +131,7 @@ module register_file
   assign write_irq_enable   = write_access & (word == WORD_IRQ_ENABLE);
   assign write_active       = write_access & ((word == WORD_ACTIVE_LO) | (word == WORD_ACTIVE_HI));
   assign write_tick_divider = write_access & (word == WORD_TICK_DIVIDER);
+  assign write_late_limit   = write_access & (word == WORD_LATE_LIMIT);
   assign write_xbar_matrix  = write_access & (word == WORD_XBAR_MATRIX);
   assign write_ctx_data     = write_access & ((word == WORD_CTX_DATA0) | (word == WORD_CTX_DATA1) | (word == WORD_CTX_DATA2));
   assign write_ctx_cmd      = write_access & (word == WORD_CTX_CMD);
@@ -142,15 +144,20 @@ module register_file
   // Control registers
   // --------------------------------------------------------------------------
 
-  logic [2:0]  irq_status;
-  logic [2:0]  irq_enable;
-  logic [2:0]  irq_set;
-  logic [2:0]  irq_clear;
+  logic [3:0]  irq_status;
+  logic [3:0]  irq_enable;
+  logic [3:0]  irq_set;
+  logic [3:0]  irq_clear;
   logic [15:0] tick_divider;
+  logic [5:0]  late_limit;
+  logic        late_wait;
 
-  // Status bits: 0 drop, 1 failed collective, 2 completed collective
-  assign irq_set   = {done_event & ~done_error, done_event & done_error, drop_event};
-  assign irq_clear = write_irq_status ? request_wdata[2:0] : 3'b000;
+  // Late-rank compare
+  assign late_wait = wait_valid & (wait_age > {2'b00, late_limit});
+
+  // Status bits: 0 drop, 1 failed collective, 2 completed collective, 3 late step
+  assign irq_set   = {late_wait, done_event & ~done_error, done_event & done_error, drop_event};
+  assign irq_clear = write_irq_status ? request_wdata[3:0] : 4'b0000;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -158,6 +165,7 @@ module register_file
       irq_status      <= '0;
       irq_enable      <= '0;
       tick_divider    <= '0;
+      late_limit      <= '0;
       crossbar_matrix <= 4'b0011;
       irq_level       <= 1'b0;
     end else begin
@@ -165,11 +173,14 @@ module register_file
         engine_enable <= request_wdata[0];
       end
       if (write_irq_enable) begin
-        irq_enable <= request_wdata[2:0];
+        irq_enable <= request_wdata[3:0];
       end
       if (write_tick_divider) begin
         tick_divider <= request_wdata[15:0];
       end
+      if (write_late_limit) begin
+        late_limit <= request_wdata[5:0];
+      end
       if (write_xbar_matrix) begin
         crossbar_matrix <= request_wdata[3:0];
       end
@@ -447,8 +458,8 @@ module register_file
     case (word)
       WORD_ID:           read_data = ID_VALUE;
       WORD_CONTROL:      read_data = {31'd0, engine_enable};
-      WORD_IRQ_STATUS:   read_data = {29'd0, irq_status};
-      WORD_IRQ_ENABLE:   read_data = {29'd0, irq_enable};
+      WORD_IRQ_STATUS:   read_data = {28'd0, irq_status};
+      WORD_IRQ_ENABLE:   read_data = {28'd0, irq_enable};
       WORD_ACTIVE_LO:    read_data = active_vector[31:0];
       WORD_ACTIVE_HI:    read_data = active_vector[63:32];
       WORD_EVENT:        read_data = {event_valid, event_error, 8'd0, event_communicator, 8'd0, event_sequence};
@@ -458,7 +469,7 @@ module register_file
       WORD_TIMESTAMP:    read_data = timestamp;
       WORD_TICK_DIVIDER: read_data = {16'd0, tick_divider};
       WORD_WAIT_STATUS:  read_data = {wait_valid, 9'd0, wait_communicator, 8'd0, wait_age};
-      WORD_LATE_LIMIT:   read_data = 32'd0;
+      WORD_LATE_LIMIT:   read_data = {26'd0, late_limit};
       WORD_XBAR_MATRIX:  read_data = {28'd0, crossbar_matrix};
       WORD_CTX_DATA0:    read_data = context_data[0];
       WORD_CTX_DATA1:    read_data = context_data[1];
