diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index 59ab5fb..bffbb66 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -48,6 +48,8 @@ module register_file
   input  logic                     wait_valid,
   input  logic [COMM_BITS-1:0]     wait_communicator,
   input  logic [7:0]               wait_age,
+  input  logic                     wait_ended_late,
+  output logic [5:0]               late_limit,
   output logic [3:0]               crossbar_matrix,
   output logic                     irq_level
 );
@@ -117,6 +119,7 @@ module register_file
   logic write_irq_enable;
   logic write_active;
   logic write_tick_divider;
+  logic write_late_limit;
   logic write_xbar_matrix;
   logic write_ctx_data;
   logic write_ctx_cmd;
@@ -130,6 +133,7 @@ module register_file
   assign write_irq_enable   = write_access & (word == WORD_IRQ_ENABLE);
   assign write_active       = write_access & ((word == WORD_ACTIVE_LO) | (word == WORD_ACTIVE_HI));
   assign write_tick_divider = write_access & (word == WORD_TICK_DIVIDER);
+  assign write_late_limit   = write_access & (word == WORD_LATE_LIMIT);
   assign write_xbar_matrix  = write_access & (word == WORD_XBAR_MATRIX);
   assign write_ctx_data     = write_access & ((word == WORD_CTX_DATA0) | (word == WORD_CTX_DATA1) | (word == WORD_CTX_DATA2));
   assign write_ctx_cmd      = write_access & (word == WORD_CTX_CMD);
@@ -142,15 +146,19 @@ module register_file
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
+  logic        late_wait;
 
-  // Status bits: 0 drop, 1 failed collective, 2 completed collective
-  assign irq_set   = {done_event & ~done_error, done_event & done_error, drop_event};
-  assign irq_clear = write_irq_status ? request_wdata[2:0] : 3'b000;
+  // Late-rank compare of the oldest wait, and of the waits that end
+  assign late_wait = (wait_valid & (wait_age > {2'b00, late_limit})) | wait_ended_late;
+
+  // Status bits: 0 drop, 1 failed collective, 2 completed collective, 3 late step
+  assign irq_set   = {late_wait, done_event & ~done_error, done_event & done_error, drop_event};
+  assign irq_clear = write_irq_status ? request_wdata[3:0] : 4'b0000;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -158,6 +166,7 @@ module register_file
       irq_status      <= '0;
       irq_enable      <= '0;
       tick_divider    <= '0;
+      late_limit      <= '0;
       crossbar_matrix <= 4'b0011;
       irq_level       <= 1'b0;
     end else begin
@@ -165,11 +174,14 @@ module register_file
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
@@ -447,8 +459,8 @@ module register_file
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
@@ -458,7 +470,7 @@ module register_file
       WORD_TIMESTAMP:    read_data = timestamp;
       WORD_TICK_DIVIDER: read_data = {16'd0, tick_divider};
       WORD_WAIT_STATUS:  read_data = {wait_valid, 9'd0, wait_communicator, 8'd0, wait_age};
-      WORD_LATE_LIMIT:   read_data = 32'd0;
+      WORD_LATE_LIMIT:   read_data = {26'd0, late_limit};
       WORD_XBAR_MATRIX:  read_data = {28'd0, crossbar_matrix};
       WORD_CTX_DATA0:    read_data = context_data[0];
       WORD_CTX_DATA1:    read_data = context_data[1];
diff --git a/rtl/scan_engine.sv b/rtl/scan_engine.sv
index ae8bfb4..51bda0a 100644
--- a/rtl/scan_engine.sv
+++ b/rtl/scan_engine.sv
@@ -188,6 +188,8 @@ module scan_engine
   logic                     wait_valid;
   logic [COMM_BITS-1:0]     wait_communicator;
   logic [7:0]               wait_age;
+  logic                     wait_ended_late;
+  logic [5:0]               late_limit;
   logic [3:0]               crossbar_matrix;
 
   register_file #(
@@ -227,6 +229,8 @@ module scan_engine
     .wait_valid           (wait_valid),
     .wait_communicator    (wait_communicator),
     .wait_age             (wait_age),
+    .wait_ended_late      (wait_ended_late),
+    .late_limit           (late_limit),
     .crossbar_matrix      (crossbar_matrix),
     .irq_level            (irq_level)
   );
@@ -353,7 +357,9 @@ module scan_engine
     .tick                 (tick),
     .wait_valid           (wait_valid),
     .wait_communicator    (wait_communicator),
-    .wait_age             (wait_age)
+    .wait_age             (wait_age),
+    .wait_ended_late      (wait_ended_late),
+    .late_limit           (late_limit)
   );
 
   // --------------------------------------------------------------------------
diff --git a/rtl/schedule_unit.sv b/rtl/schedule_unit.sv
index 7ee36e8..d77b49a 100644
--- a/rtl/schedule_unit.sv
+++ b/rtl/schedule_unit.sv
@@ -51,7 +51,9 @@ module schedule_unit
   input  logic                     tick,
   output logic                     wait_valid,
   output logic [COMM_BITS-1:0]     wait_communicator,
-  output logic [7:0]               wait_age
+  output logic [7:0]               wait_age,
+  output logic                     wait_ended_late,
+  input  logic [5:0]               late_limit
 );
 
   localparam int ITEM_BITS   = 18;
@@ -843,7 +845,9 @@ module schedule_unit
     .active             (active),
     .wait_valid         (wait_valid),
     .wait_communicator  (wait_communicator),
-    .wait_age           (wait_age)
+    .wait_age           (wait_age),
+    .late_limit         (late_limit),
+    .ended_late         (wait_ended_late)
   );
 
 endmodule
diff --git a/rtl/wait_tracker.sv b/rtl/wait_tracker.sv
index 93faf3e..1f862b5 100644
--- a/rtl/wait_tracker.sv
+++ b/rtl/wait_tracker.sv
@@ -18,7 +18,10 @@ module wait_tracker
 
   output logic                     wait_valid,
   output logic [COMM_BITS-1:0]     wait_communicator,
-  output logic [7:0]               wait_age
+  output logic [7:0]               wait_age,
+
+  input  logic [5:0]               late_limit,
+  output logic                     ended_late
 );
 
   localparam int SEGMENTS   = 4;
@@ -155,21 +158,34 @@ module wait_tracker
 
   // The read address is a register of its own. The scan reads the four
   // segments of one communicator per cycle, picks the oldest in the next
-  // and compares it with the kept pair in the one after.
+  // and compares it with the kept pair in the one after. A change that
+  // restarts or stops segments points the read at its communicator in the
+  // cycle that takes it, so that the sample holds the stamps from before
+  // the change, and the scan waits at its saved position for that cycle.
+  logic                  read_change;
+  logic [COMM_BITS-1:0]  scan_position;
   logic [COMM_BITS-1:0]  read_index;
   logic [COMM_BITS-1:0]  sample_index;
   logic [STAMP_BITS-1:0] sample_start [SEGMENTS];
   logic [SEGMENTS-1:0]   sample_saturated;
   logic [SEGMENTS-1:0]   sample_waiting;
 
+  assign read_change = |(touch_restart | touch_stop);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       read_index       <= '0;
+      scan_position    <= COMM_BITS'(1);
       sample_index     <= '0;
       sample_saturated <= '0;
       sample_waiting   <= '0;
     end else begin
-      read_index       <= read_index + COMM_BITS'(1);
+      if (read_change) begin
+        read_index <= touch_communicator;
+      end else begin
+        read_index    <= scan_position;
+        scan_position <= scan_position + COMM_BITS'(1);
+      end
       sample_index     <= read_index;
       sample_saturated <= saturated[read_index];
       sample_waiting   <= waiting[read_index];
@@ -254,6 +270,48 @@ module wait_tracker
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Waits that end
+  // --------------------------------------------------------------------------
+
+  // The sample after a change's own read holds the stamps of the waits that
+  // it ends, and their ages count the ticks up to the change. A segment
+  // that was not waiting has no age to compare.
+  //
+  // The compare starts from registers alone, away from the scan's age
+  // arithmetic and the tick's long path: a threshold registered a cycle
+  // ahead from the count of that cycle, less the limit and one, against
+  // each stamp, and whether that cycle ticked. An unsaturated stamp lies
+  // less than 386 ticks back, since the scan marks saturation at least
+  // every 131 cycles, so without the tick the difference falls below 448
+  // exactly when the age is above the limit. With the tick a difference of
+  // 511, an age of the limit before it, is above the limit too.
+  logic [SEGMENTS-1:0]   ended;
+  logic [SEGMENTS-1:0]   ended_over;
+  logic [STAMP_BITS-1:0] threshold;
+  logic                  ticked;
+  logic [STAMP_BITS-1:0] behind [SEGMENTS];
+
+  for (genvar s = 0; s < SEGMENTS; s++) begin : gen_ended
+    assign behind[s]     = threshold - sample_start[s];
+    assign ended_over[s] = ended[s] & sample_waiting[s]
+                         & (sample_saturated[s] | !(&behind[s][8:6]) | (ticked & (&behind[s])));
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ended      <= '0;
+      ended_late <= 1'b0;
+      threshold  <= '0;
+      ticked     <= 1'b0;
+    end else begin
+      ended      <= change_restart | change_stop;
+      ended_late <= |ended_over;
+      threshold  <= now - STAMP_BITS'(late_limit) - STAMP_BITS'(1);
+      ticked     <= tick;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Oldest waiter scan
   // --------------------------------------------------------------------------
