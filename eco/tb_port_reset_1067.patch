diff -ruN a/tb/rroi_tb.sv b/tb/rroi_tb.sv
--- a/tb/rroi_tb.sv
+++ b/tb/rroi_tb.sv
@@ -22,7 +22,7 @@
   localparam logic [7:0]  REGISTER_COMMIT   = 8'h04;
   localparam logic [7:0]  REGISTER_STATUS   = 8'h05;
   localparam logic [7:0]  REGISTER_ID       = 8'h06;
-  localparam logic [31:0] ID_VALUE          = 32'h524F_4902;
+  localparam logic [31:0] ID_VALUE          = 32'h524F_4905;
 
   localparam logic [1:0]  COMMAND_WRITE     = 2'b00;
   localparam logic [1:0]  COMMAND_READ      = 2'b01;
@@ -173,8 +173,8 @@
   // Core reset window
   // ==========================================================================
 
-  // Ready and valid outputs must be low from the fourth rising edge after
-  // rst_n falls until two edges after it rises.
+  // Ready and valid outputs must be low as the fourth rising edge after
+  // rst_n falls samples them, and stay low until two edges after it rises.
   localparam int QUIET_AFTER_FALL = 4;
   localparam int QUIET_AFTER_RISE = 2;
 
@@ -182,6 +182,28 @@
   int core_low_edges  = 0;
   int core_high_edges = 0;
 
+  // the first few are printed, every one counts
+  int quiet_failures  = 0;
+  int sample_failures = 0;
+
+  // outputs as the next rising edge samples them
+  logic [3:0] port_sample = '0;
+
+  always @(negedge clk)
+    port_sample = {roi_ready, axi_arvalid, axi_rready, bin_tvalid};
+
+  function automatic string high_ports(logic [3:0] ports);
+    string names [4] = '{"bin_tvalid", "axi_rready", "axi_arvalid", "roi_ready"};
+    string list;
+    list = "";
+    for (int index = 3; index >= 0; index--)
+      if (ports[index])
+        list = {list, (list == "") ? "" : ", ", names[index]};
+    return list;
+  endfunction
+
+  // The window check below sees an edge's result only after that edge, so a
+  // transfer at the edge itself is judged here, on the falling-edge sample.
   always @(posedge clk) begin
     if (!rst_n) begin
       if (core_high) begin
@@ -189,6 +211,14 @@
         core_low_edges = 0;
       end
       core_low_edges++;
+      if (core_low_edges >= QUIET_AFTER_FALL && port_sample != 4'b0000) begin
+        sample_failures++;
+        if (sample_failures <= 3)
+          fail($sformatf("core reset: rising edge %0d after rst_n fell samples %s high",
+                         core_low_edges, high_ports(port_sample)));
+        else
+          rroi_tb_reference::failures++;
+      end
     end
     else begin
       if (!core_high) begin
@@ -199,9 +229,6 @@
     end
   end
 
-  // the first few are printed, every one counts
-  int quiet_failures = 0;
-
   always @(negedge clk) begin
     bit quiet;
     if (!rst_n)
@@ -1727,9 +1754,11 @@
     int map;
     int accepted;
 
+    setup_map(240, 96, 2, 40'h00_7700_0000, PATTERN_STANDARD, map);
+    check_reset_edge(map);
+
     u_memory.configure(150, 250, 1, 100, 0);
     u_scoreboard.set_ready(100);
-    setup_map(240, 96, 2, 40'h00_7700_0000, PATTERN_STANDARD, map);
 
     // reset in a fill with a commit pending, first ROI from the first cycle
     send_traffic(map, 8, 240, 96);
@@ -1793,6 +1822,66 @@
     drain(60000, "traffic after an asynchronous core reset");
   endtask
 
+  // Every port is ready or valid as rst_n falls: a bin held by bin_tready, a
+  // fill streaming, the next address held by axi_arready and the ROI port
+  // open. The bench completes each handshake from edge 4 on, which the core
+  // must refuse.
+  task automatic check_reset_edge(int map);
+    string  what;
+    longint start;
+    longint requests;
+    bit     ready;
+
+    what = "ports at the fourth edge of a core reset";
+    commit_and_wait(400, what);
+    u_memory.configure(100, 100, 0, 100, 0);
+    u_scoreboard.hold_ready_low(100000);
+
+    // The ROI needs four tiles in each of two groups. Addresses stop after
+    // the fifth, so that one stays held while the first fill of group 1
+    // streams behind the waiting bins of group 0.
+    requests = u_memory.bursts_accepted;
+    send_roi(make_roi(80.0, 48.0, 20.0, 20.0, 0), map);
+    start = cycle;
+    ready = 0;
+    while (!ready && cycle - start < 4000) begin
+      @(negedge clk);
+      if (u_memory.bursts_accepted == requests + 5)
+        u_memory.configure(100, 100, 0, 0, 0);
+      ready = roi_ready && axi_arvalid && axi_rready && bin_tvalid && axi_rvalid;
+    end
+    if (!ready)
+      fatal($sformatf("%s: roi_ready %0d axi_arvalid %0d axi_rready %0d bin_tvalid %0d axi_rvalid %0d before the reset",
+                      what, roi_ready, axi_arvalid, axi_rready, bin_tvalid, axi_rvalid));
+
+    // reset with every handshake open
+    u_memory.set_reset_delay(QUIET_AFTER_FALL);
+    fork
+      core_reset(CORE_RESET_MIN, 0);
+      begin
+        @(negedge rst_n);
+        repeat (2)
+          @(posedge clk);
+        @(negedge clk);
+        if (!(roi_ready && axi_arvalid && axi_rready && bin_tvalid && axi_rvalid))
+          fail($sformatf("%s: roi_ready %0d axi_arvalid %0d axi_rready %0d bin_tvalid %0d axi_rvalid %0d before edge 3",
+                         what, roi_ready, axi_arvalid, axi_rready, bin_tvalid, axi_rvalid));
+
+        // Set at edge 3, so that the drivers act from the falling edge after
+        // it and edge 4 is the first to see them.
+        @(posedge clk);
+        send_roi(make_roi(56.0, 40.0, 12.0, 12.0, 0), map);
+        u_scoreboard.hold_ready_low(0);
+        u_scoreboard.set_ready(100);
+        u_memory.configure(100, 100, 0, 100, 0);
+      end
+    join
+    u_memory.set_reset_delay(0);
+
+    commit_and_wait(400, {what, ", commit after the reset"});
+    drain(20000, {what, ", ROI offered from edge 4"});
+  endtask
+
   // ==========================================================================
   // Test: ring reset
   // ==========================================================================
diff -ruN a/tb/rroi_tb_memory.sv b/tb/rroi_tb_memory.sv
--- a/tb/rroi_tb_memory.sv
+++ b/tb/rroi_tb_memory.sv
@@ -53,6 +53,14 @@
     stall = value;
   endtask
 
+  // The slave can run on for a few falling edges into a core reset, to
+  // offer a beat and an address ready at edges that the core must refuse.
+  int reset_delay = 0;
+
+  task automatic set_reset_delay(int edges);
+    reset_delay = edges;
+  endtask
+
   function automatic int draw(int low, int high);
     random_state = random_next(random_state);
     return low + int'(random_output(random_state) % (high - low + 1));
@@ -225,7 +233,7 @@
     payload = {axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arid, axi_arcache, axi_arprot};
 
     // held request must stay unchanged
-    if (address_waiting) begin
+    if (address_waiting && rst_n) begin
       if (!axi_arvalid)
         fail("axi_arvalid fell before axi_arready");
       else if (payload != address_held)
@@ -398,8 +406,11 @@
   // Falling-edge process
   // ==========================================================================
 
+  int reset_edges = 0;
+
   always @(negedge clk) begin
-    if (!rst_n)
+    reset_edges = rst_n ? 0 : reset_edges + 1;
+    if (!rst_n && reset_edges > reset_delay)
       clear();
     else begin
       address_channel();
