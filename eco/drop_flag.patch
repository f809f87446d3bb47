diff -ruN a/rtl/rroi.v b/rtl/rroi.v
--- a/rtl/rroi.v
+++ b/rtl/rroi.v
@@ -105,6 +105,7 @@
     wire        commit_hold;
     wire        cfg_invalidate;
     wire        axi_error_event;
+    wire        drop_event;
     reg         engine_idle;
 
     rroi_ring u_ring (
@@ -119,6 +120,7 @@
         .ring_out_data   (ring_out_data),
         .engine_idle     (engine_idle),
         .axi_error_event (axi_error_event),
+        .drop_event      (drop_event),
         .cfg_width_m1    (cfg_width_m1),
         .cfg_height_m1   (cfg_height_m1),
         .cfg_tiles_x     (cfg_tiles_x),
@@ -563,6 +565,7 @@
         .fill_done_slot  (fill_done_slot),
         .fill_done_err   (fill_done_err),
         .axi_error_event (axi_error_event),
+        .drop_event      (drop_event),
         .fetch_idle      (fetch_idle)
     );
 
diff -ruN a/rtl/rroi_fetch.v b/rtl/rroi_fetch.v
--- a/rtl/rroi_fetch.v
+++ b/rtl/rroi_fetch.v
@@ -47,6 +47,7 @@
     output reg  [2:0]   fill_done_slot,
     output reg          fill_done_err,
     output reg          axi_error_event,
+    output reg          drop_event,
     output reg          fetch_idle
 );
 
@@ -345,6 +346,16 @@
         end
     end
 
+    // A beat taken on an ID with no burst outstanding, alone: high in the
+    // cycle after the beat and not kept, reset with axi_error_event.
+    always @(posedge clk) begin
+        if (rst) begin
+            drop_event <= 1'b0;
+        end else begin
+            drop_event <= beat_take && !beat_kept;
+        end
+    end
+
     always @(posedge clk) begin
         if (rst) begin
             fetch_idle <= 1'b0;
diff -ruN a/rtl/rroi_ring.v b/rtl/rroi_ring.v
--- a/rtl/rroi_ring.v
+++ b/rtl/rroi_ring.v
@@ -16,6 +16,7 @@
 
     input  wire        engine_idle,
     input  wire        axi_error_event,
+    input  wire        drop_event,
 
     output wire [9:0]  cfg_width_m1,
     output wire [9:0]  cfg_height_m1,
@@ -31,6 +32,7 @@
     wire        commit_req;
     wire        commit_ack;
     wire        error_sticky;
+    wire        drop_sticky;
     wire [9:0]  held_width_m1;
     wire [9:0]  held_height_m1;
     wire [28:0] held_base;
@@ -52,6 +54,7 @@
         .commit_ack     (commit_ack),
         .core_applied   (cfg_applied),
         .core_error     (error_sticky),
+        .core_drop      (drop_sticky),
         .held_width_m1  (held_width_m1),
         .held_height_m1 (held_height_m1),
         .held_base      (held_base),
@@ -74,6 +77,7 @@
         .held_groups_m1  (held_groups_m1),
         .engine_idle     (engine_idle),
         .axi_error_event (axi_error_event),
+        .drop_event      (drop_event),
         .cfg_width_m1    (cfg_width_m1),
         .cfg_height_m1   (cfg_height_m1),
         .cfg_tiles_x     (cfg_tiles_x),
@@ -83,7 +87,8 @@
         .cfg_applied     (cfg_applied),
         .commit_hold     (commit_hold),
         .cfg_invalidate  (cfg_invalidate),
-        .error_sticky    (error_sticky)
+        .error_sticky    (error_sticky),
+        .drop_sticky     (drop_sticky)
     );
 
 endmodule
diff -ruN a/rtl/rroi_ring_commit.v b/rtl/rroi_ring_commit.v
--- a/rtl/rroi_ring_commit.v
+++ b/rtl/rroi_ring_commit.v
@@ -18,6 +18,7 @@
 
     input  wire        engine_idle,
     input  wire        axi_error_event,
+    input  wire        drop_event,
 
     output reg  [9:0]  cfg_width_m1,
     output reg  [9:0]  cfg_height_m1,
@@ -28,7 +29,8 @@
     output reg         cfg_applied,
     output reg         commit_hold,
     output reg         cfg_invalidate,
-    output reg         error_sticky
+    output reg         error_sticky,
+    output reg         drop_sticky
 );
 
     // ------------------------------------------------------------------------
@@ -182,4 +184,16 @@
         end
     end
 
+    // A dropped beat alone, set as error_sticky is and with the same
+    // priority over an applied commit.
+    always @(posedge clk) begin
+        if (rst) begin
+            drop_sticky <= 1'b0;
+        end else if (drop_event) begin
+            drop_sticky <= 1'b1;
+        end else if (loaded) begin
+            drop_sticky <= 1'b0;
+        end
+    end
+
 endmodule
diff -ruN a/rtl/rroi_ring_station.v b/rtl/rroi_ring_station.v
--- a/rtl/rroi_ring_station.v
+++ b/rtl/rroi_ring_station.v
@@ -16,6 +16,7 @@
     input  wire        commit_ack,
     input  wire        core_applied,
     input  wire        core_error,
+    input  wire        core_drop,
 
     output reg  [9:0]  held_width_m1,
     output reg  [9:0]  held_height_m1,
@@ -39,7 +40,7 @@
     localparam [7:0]  ADDR_STATUS   = 8'h05;
     localparam [7:0]  ADDR_ID       = 8'h06;
 
-    localparam [31:0] ID_VALUE      = 32'h524F_4902;
+    localparam [31:0] ID_VALUE      = 32'h524F_4903;
 
     // ------------------------------------------------------------------------
     // Input register
@@ -160,6 +161,7 @@
 
     wire applied_seen;
     wire error_seen;
+    wire drop_seen;
 
     rroi_sync u_ack_sync (
         .clk (ring_clk),
@@ -179,6 +181,12 @@
         .q   (error_seen)
     );
 
+    rroi_sync u_drop_sync (
+        .clk (ring_clk),
+        .d   (core_drop),
+        .q   (drop_seen)
+    );
+
     always @(posedge ring_clk) begin
         if (ring_rst) begin
             commit_req <= 1'b0;
@@ -196,7 +204,7 @@
     // The revision byte and the reserved STATUS bits come from tie cells,
     // so that the read multiplexer keeps a term for each of them.
     wire [7:0] revision;
-    wire [4:0] status_reserved;
+    wire [3:0] status_reserved;
 
     rroi_tie_bits #(
         .WIDTH (8),
@@ -206,8 +214,8 @@
     );
 
     rroi_tie_bits #(
-        .WIDTH (5),
-        .VALUE (5'd0)
+        .WIDTH (4),
+        .VALUE (4'd0)
     ) u_status_reserved (
         .bits (status_reserved)
     );
@@ -221,7 +229,7 @@
             ADDR_BASE_HI:  read_data = {24'd0, base_high};
             ADDR_GROUPS:   read_data = {24'd0, held_groups_m1};
             ADDR_COMMIT:   read_data = {31'd0, pending};
-            ADDR_STATUS:   read_data = {24'd0, status_reserved, error_seen, applied_seen, pending};
+            ADDR_STATUS:   read_data = {24'd0, status_reserved, drop_seen, error_seen, applied_seen, pending};
             ADDR_ID:       read_data = {ID_VALUE[31:8], revision};
             default:       read_data = 32'd0;
         endcase
