diff -ruN a/rtl/rroi.v b/rtl/rroi.v
--- a/rtl/rroi.v
+++ b/rtl/rroi.v
@@ -91,6 +91,13 @@
         ring_rst <= !ring_reset_n;
     end
 
+    // The port flops clear one edge ahead of their units, from the
+    // synchronizer itself, so that no transfer is taken at the edge at which
+    // a unit enters reset.
+    wire port_rst;
+
+    assign port_rst = !core_reset_n;
+
     // ------------------------------------------------------------------------
     // Configuration
     // ------------------------------------------------------------------------
@@ -147,6 +154,7 @@
     rroi_intake u_intake (
         .clk         (clk),
         .rst         (rst_front),
+        .port_rst    (port_rst),
         .scan_en     (scan_en),
         .cfg_applied (cfg_applied),
         .commit_hold (commit_hold),
@@ -529,6 +537,7 @@
     rroi_fetch u_fetch (
         .clk             (clk),
         .rst             (rst_fetch),
+        .port_rst        (port_rst),
         .scan_en         (scan_en),
         .cfg_base        (cfg_base),
         .cfg_tiles_x     (cfg_tiles_x),
@@ -575,6 +584,7 @@
     ) u_datapath (
         .clk             (clk),
         .rst             (rst_data),
+        .port_rst        (port_rst),
         .scan_en         (scan_en),
         .bank_ce         (bank_ce),
         .bank_we         (bank_we),
diff -ruN a/rtl/rroi_datapath.v b/rtl/rroi_datapath.v
--- a/rtl/rroi_datapath.v
+++ b/rtl/rroi_datapath.v
@@ -7,6 +7,7 @@
 ) (
     input  wire                       clk,
     input  wire                       rst,
+    input  wire                       port_rst,
     input  wire                       scan_en,
 
     input  wire [7:0]                 bank_ce,
@@ -185,6 +186,7 @@
     ) u_out (
         .clk             (clk),
         .rst             (rst),
+        .port_rst        (port_rst),
         .scan_en         (scan_en),
         .push_valid      (sum_valid),
         .push_data       (sum_data),
diff -ruN a/rtl/rroi_fetch.v b/rtl/rroi_fetch.v
--- a/rtl/rroi_fetch.v
+++ b/rtl/rroi_fetch.v
@@ -7,6 +7,7 @@
 ) (
     input  wire         clk,
     input  wire         rst,
+    input  wire         port_rst,
     input  wire         scan_en,
 
     input  wire [28:0]  cfg_base,
@@ -65,6 +66,7 @@
     rroi_fetch_address u_address (
         .clk           (clk),
         .rst           (rst),
+        .port_rst      (port_rst),
         .scan_en       (scan_en),
         .cfg_base      (cfg_base),
         .cfg_tiles_x   (cfg_tiles_x),
@@ -222,7 +224,7 @@
     end
 
     always @(posedge clk) begin
-        if (rst) begin
+        if (rst || port_rst) begin
             axi_rready <= 1'b0;
         end else begin
             axi_rready <= &room;
diff -ruN a/rtl/rroi_fetch_address.v b/rtl/rroi_fetch_address.v
--- a/rtl/rroi_fetch_address.v
+++ b/rtl/rroi_fetch_address.v
@@ -5,6 +5,7 @@
 module rroi_fetch_address (
     input  wire        clk,
     input  wire        rst,
+    input  wire        port_rst,
     input  wire        scan_en,
 
     input  wire [28:0] cfg_base,
@@ -137,7 +138,7 @@
     );
 
     always @(posedge clk) begin
-        if (rst) begin
+        if (rst || port_rst) begin
             address_valid <= 1'b0;
         end else if (load_address) begin
             address_valid <= 1'b1;
diff -ruN a/rtl/rroi_intake.v b/rtl/rroi_intake.v
--- a/rtl/rroi_intake.v
+++ b/rtl/rroi_intake.v
@@ -5,6 +5,7 @@
 module rroi_intake (
     input  wire         clk,
     input  wire         rst,
+    input  wire         port_rst,
     input  wire         scan_en,
 
     input  wire         cfg_applied,
@@ -38,14 +39,20 @@
     // most one transfer every two cycles and no skid entry is needed.
     always @(posedge clk) begin
         if (rst) begin
-            roi_ready  <= 1'b0;
             desc_valid <= 1'b0;
         end else begin
-            roi_ready  <= open_next;
             desc_valid <= hold_next;
         end
     end
 
+    always @(posedge clk) begin
+        if (rst || port_rst) begin
+            roi_ready <= 1'b0;
+        end else begin
+            roi_ready <= open_next;
+        end
+    end
+
     // A commit waits while ready is high, because a transfer can still land
     // in that cycle.
     assign intake_idle = ~desc_valid & ~roi_ready;
diff -ruN a/rtl/rroi_out.v b/rtl/rroi_out.v
--- a/rtl/rroi_out.v
+++ b/rtl/rroi_out.v
@@ -7,6 +7,7 @@
 ) (
     input  wire                   clk,
     input  wire                   rst,
+    input  wire                   port_rst,
     input  wire                   scan_en,
 
     input  wire                   push_valid,
@@ -110,12 +111,18 @@
     wire [5:0] occupancy_next = {1'b0, stored_next} + {5'd0, valid_next};
 
     always @(posedge clk) begin
+        if (rst || port_rst) begin
+            bin_tvalid <= 1'b0;
+        end else begin
+            bin_tvalid <= valid_next;
+        end
+    end
+
+    always @(posedge clk) begin
         if (rst) begin
-            bin_tvalid      <= 1'b0;
             bin_tlast       <= 1'b0;
             out_almost_full <= 1'b0;
         end else begin
-            bin_tvalid      <= valid_next;
             out_almost_full <= (occupancy_next >= ALMOST_FULL);
             if (head_load) begin
                 bin_tlast <= head_next[ENTRY-1];
diff -ruN a/rtl/rroi_ring_station.v b/rtl/rroi_ring_station.v
--- a/rtl/rroi_ring_station.v
+++ b/rtl/rroi_ring_station.v
@@ -39,7 +39,7 @@
     localparam [7:0]  ADDR_STATUS   = 8'h05;
     localparam [7:0]  ADDR_ID       = 8'h06;
 
-    localparam [31:0] ID_VALUE      = 32'h524F_4902;
+    localparam [31:0] ID_VALUE      = 32'h524F_4905;
 
     // ------------------------------------------------------------------------
     // Input register
