diff --git a/rtl/operand_arbiter.sv b/rtl/operand_arbiter.sv
index e83cb6c..73fd15a 100644
--- a/rtl/operand_arbiter.sv
+++ b/rtl/operand_arbiter.sv
@@ -47,6 +47,10 @@ module operand_arbiter
   logic         frame_open_next;
   logic         start_blocked;
   logic         take;
+  logic         frame_start;
+  logic [1:0]   network_count;
+  logic [1:0]   network_count_next;
+  logic         host_turn;
   stream_beat_t selected_beat;
 
   assign request[SOURCE_CONFIG]   = config_valid;
@@ -65,15 +69,21 @@ module operand_arbiter
   assign eligible[SOURCE_NETWORK]  = request[SOURCE_NETWORK] & !hold_external;
   assign eligible[SOURCE_HOST]     = request[SOURCE_HOST] & !hold_external;
 
-  // Strict priority, lowest code first. With nothing eligible the grant
-  // parks on the network, so a lone receive frame starts without a wait.
+  // Host goes ahead of the network after three network frame starts. The
+  // pick reads the count with this cycle's start in it, so a one-beat frame
+  // is counted before the pick that follows it.
+  assign host_turn = eligible[SOURCE_HOST] & (network_count_next == 2'd3);
+
+  // Configuration and internal work in strict priority, then network and
+  // host 3:1 by frames. With nothing eligible the grant parks on the
+  // network, so a lone receive frame starts without a wait.
   always_comb begin
     priority_pick = '0;
     if (eligible[SOURCE_CONFIG]) begin
       priority_pick[SOURCE_CONFIG] = 1'b1;
     end else if (eligible[SOURCE_INTERNAL]) begin
       priority_pick[SOURCE_INTERNAL] = 1'b1;
-    end else if (eligible[SOURCE_NETWORK]) begin
+    end else if (eligible[SOURCE_NETWORK] & !host_turn) begin
       priority_pick[SOURCE_NETWORK] = 1'b1;
     end else if (eligible[SOURCE_HOST]) begin
       priority_pick[SOURCE_HOST] = 1'b1;
@@ -100,6 +110,30 @@ module operand_arbiter
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Network frame count
+  // --------------------------------------------------------------------------
+
+  // Cleared by a host start, saturating at 3
+  assign frame_start = take & !frame_open;
+
+  always_comb begin
+    network_count_next = network_count;
+    if (frame_start & grant[SOURCE_HOST]) begin
+      network_count_next = 2'd0;
+    end else if (frame_start & grant[SOURCE_NETWORK] & (network_count != 2'd3)) begin
+      network_count_next = network_count + 2'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      network_count <= 2'd0;
+    end else begin
+      network_count <= network_count_next;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Beat select
   // --------------------------------------------------------------------------
