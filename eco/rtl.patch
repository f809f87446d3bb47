--- a/rtl/rroi_fetch.v
+++ b/rtl/rroi_fetch.v
@@ -103,11 +103,15 @@
     reg          beat_error;
     reg          beat_last;
 
+    // A beat is kept only on an ID with a burst outstanding (slot state
+    // below); any other beat is taken and dropped.
+    wire         beat_kept;
+
     always @(posedge clk) begin
         if (rst) begin
             beat_valid <= 1'b0;
         end else begin
-            beat_valid <= beat_take;
+            beat_valid <= beat_take && beat_kept;
         end
     end
 
@@ -281,16 +285,31 @@
         end
     end
 
+    reg [SLOTS-1:0] received_next;
+
+    always @(*) begin
+        if (final_beat) begin
+            received_next = (received & ~done_slot) | beat_slot_hit;
+        end else begin
+            received_next = received & ~done_slot;
+        end
+    end
+
     always @(posedge clk) begin
         if (rst) begin
             received <= {SLOTS{1'b0}};
-        end else if (final_beat) begin
-            received <= (received & ~done_slot) | beat_slot_hit;
         end else begin
-            received <= received & ~done_slot;
+            received <= received_next;
         end
     end
 
+    // A burst is outstanding on an ID from the cycle after its slot's fetch
+    // request is accepted until its 64th beat has been taken: the slot is
+    // busy, and neither received nor receiving the 64th beat in the slice.
+    wire [SLOTS-1:0] outstanding = busy & ~received & ~received_next;
+
+    assign beat_kept = outstanding[axi_rid];
+
     always @(posedge clk) begin
         if (rst) begin
             failed <= {SLOTS{1'b0}};
@@ -322,7 +341,7 @@
         if (rst) begin
             axi_error_event <= 1'b0;
         end else begin
-            axi_error_event <= beat_valid && beat_failed;
+            axi_error_event <= (beat_valid && beat_failed) || (beat_take && !beat_kept);
         end
     end
 
--- a/rtl/rroi_ring_station.v
+++ b/rtl/rroi_ring_station.v
@@ -39,7 +39,7 @@
     localparam [7:0]  ADDR_STATUS   = 8'h05;
     localparam [7:0]  ADDR_ID       = 8'h06;
 
-    localparam [31:0] ID_VALUE      = 32'h524F_4901;
+    localparam [31:0] ID_VALUE      = 32'h524F_4902;
 
     // ------------------------------------------------------------------------
     // Input register
