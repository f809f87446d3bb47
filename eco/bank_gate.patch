--- a/rtl/rroi_bank.v
+++ b/rtl/rroi_bank.v
@@ -4,6 +4,7 @@
 
 module rroi_bank (
     input  wire        clk,
+    input  wire        scan_en,
     input  wire        ce,
     input  wire        we,
     input  wire [7:0]  addr,
@@ -11,8 +12,19 @@
     output wire [63:0] rdata
 );
 
+    // The SRAM does nothing at an edge with ce low, so those edges are gated
+    // off. The gate latches the same registered enable that the SRAM samples.
+    wire ram_clk;
+
+    rroi_clock_gate u_gate (
+        .clk         (clk),
+        .enable      (ce),
+        .test_enable (scan_en),
+        .gated_clk   (ram_clk)
+    );
+
     fakeram_256x64 u_ram (
-        .clk     (clk),
+        .clk     (ram_clk),
         .ce_in   (ce),
         .we_in   (we),
         .addr_in (addr),
--- a/rtl/rroi_datapath.v
+++ b/rtl/rroi_datapath.v
@@ -48,12 +48,13 @@
     generate
         for (n = 0; n < 8; n = n + 1) begin : g_bank
             rroi_bank u_bank (
-                .clk   (clk),
-                .ce    (bank_ce[n]),
-                .we    (bank_we[n]),
-                .addr  (bank_addr[8*n +: 8]),
-                .wdata (bank_wdata[WORD*n +: WORD]),
-                .rdata (bank_rdata[WORD*n +: WORD])
+                .clk     (clk),
+                .scan_en (scan_en),
+                .ce      (bank_ce[n]),
+                .we      (bank_we[n]),
+                .addr    (bank_addr[8*n +: 8]),
+                .wdata   (bank_wdata[WORD*n +: WORD]),
+                .rdata   (bank_rdata[WORD*n +: WORD])
             );
         end
     endgenerate
