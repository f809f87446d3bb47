diff -ruN a/rtl/rroi_ring_station.v b/rtl/rroi_ring_station.v
--- a/rtl/rroi_ring_station.v
+++ b/rtl/rroi_ring_station.v
@@ -193,6 +193,25 @@
     // Read data
     // ------------------------------------------------------------------------
 
+    // The revision byte and the reserved STATUS bits come from tie cells,
+    // so that the read multiplexer keeps a term for each of them.
+    wire [7:0] revision;
+    wire [4:0] status_reserved;
+
+    rroi_tie_bits #(
+        .WIDTH (8),
+        .VALUE (ID_VALUE[7:0])
+    ) u_revision (
+        .bits (revision)
+    );
+
+    rroi_tie_bits #(
+        .WIDTH (5),
+        .VALUE (5'd0)
+    ) u_status_reserved (
+        .bits (status_reserved)
+    );
+
     reg [31:0] read_data;
 
     always @(*) begin
@@ -202,8 +221,8 @@
             ADDR_BASE_HI:  read_data = {24'd0, base_high};
             ADDR_GROUPS:   read_data = {24'd0, held_groups_m1};
             ADDR_COMMIT:   read_data = {31'd0, pending};
-            ADDR_STATUS:   read_data = {29'd0, error_seen, applied_seen, pending};
-            ADDR_ID:       read_data = ID_VALUE;
+            ADDR_STATUS:   read_data = {24'd0, status_reserved, error_seen, applied_seen, pending};
+            ADDR_ID:       read_data = {ID_VALUE[31:8], revision};
             default:       read_data = 32'd0;
         endcase
     end
diff -ruN a/rtl/rroi_tie_bits.v b/rtl/rroi_tie_bits.v
--- a/rtl/rroi_tie_bits.v
+++ b/rtl/rroi_tie_bits.v
@@ -0,0 +1,31 @@
+// ============================================================================
+// rroi_tie_bits.v : constant read bits held on kept tie cells
+// ============================================================================
+
+module rroi_tie_bits #(
+    parameter integer     WIDTH = 1,
+    parameter [WIDTH-1:0] VALUE = {WIDTH{1'b0}}
+) (
+    output wire [WIDTH-1:0] bits
+);
+
+    // One kit tie cell per bit, kept through synthesis, so that each bit
+    // has a net of its own that a metal-only fix can move to the other tie
+    // or to new logic.
+    genvar index;
+
+    generate
+        for (index = 0; index < WIDTH; index = index + 1) begin : g_bit
+            if (VALUE[index]) begin : g_high
+                TIEHIx1_ASAP7_75t_L u_tie (
+                    .H (bits[index])
+                );
+            end else begin : g_low
+                TIELOx1_ASAP7_75t_L u_tie (
+                    .L (bits[index])
+                );
+            end
+        end
+    endgenerate
+
+endmodule
