--- a/tb/rroi_tb_reference.sv
+++ b/tb/rroi_tb_reference.sv
@@ -293,6 +293,13 @@
   // more beat on the ID with rlast high, which fails the tile all the same.
   localparam int LAST_LOW_EXTRA = -3;
 
+  // Two more rlast faults on OKAY beats that take no extra beat: rlast
+  // high on beat 31 as well as on beat 63, and rlast low on beat 63. Each
+  // fails the tile, and no beat of it is dropped.
+  localparam int LAST_HIGH_EARLY = -4;
+  localparam int LAST_LOW_ONLY   = -5;
+  localparam int LAST_EARLY_BEAT = 31;
+
   int error_tiles [longint];
 
   function automatic longint tile_key(int map, int group, int tile_x, int tile_y);
--- a/tb/rroi_tb_memory.sv
+++ b/tb/rroi_tb_memory.sv
@@ -299,7 +299,8 @@
       axi_rresp = 2'b10;
       axi_rdata = {8{32'hDEAD_BEEF}};
     end
-    axi_rlast  = (beat == BEATS - 1) && burst_error_beat[id] != LAST_LOW_EXTRA;
+    axi_rlast  = ((beat == BEATS - 1) && burst_error_beat[id] != LAST_LOW_EXTRA && burst_error_beat[id] != LAST_LOW_ONLY)
+                 || (beat == LAST_EARLY_BEAT && burst_error_beat[id] == LAST_HIGH_EARLY);
     axi_rid    = 3'(id);
     axi_rvalid = 1;
   endfunction
--- a/tb/rroi_tb.sv
+++ b/tb/rroi_tb.sv
@@ -22,7 +22,7 @@
   localparam logic [7:0]  REGISTER_COMMIT   = 8'h04;
   localparam logic [7:0]  REGISTER_STATUS   = 8'h05;
   localparam logic [7:0]  REGISTER_ID       = 8'h06;
-  localparam logic [31:0] ID_VALUE          = 32'h524F_4902;
+  localparam logic [31:0] ID_VALUE          = 32'h524F_4903;
 
   localparam logic [1:0]  COMMAND_WRITE     = 2'b00;
   localparam logic [1:0]  COMMAND_READ      = 2'b01;
@@ -1445,9 +1445,13 @@
   // Test: error responses
   // ==========================================================================
 
-  task automatic expect_error_status(bit value, string what);
+  // STATUS bit 2 (read error seen) and bit 3 (dropped beat seen, release
+  // 1.5). Bit 3 is set by a dropped beat alone, and both are sticky until
+  // an applied commit or rst_n. Both pass synchronizers of two ring cycles
+  // or three, so the read waits four.
+  task automatic expect_error_status(bit value, string what, bit drop = 0);
     u_ring.idle(4);
-    u_ring.read_expect(REGISTER_STATUS, 32'h0000_0004, {29'd0, value, 2'd0}, what);
+    u_ring.read_expect(REGISTER_STATUS, 32'h0000_000C, {28'd0, drop, value, 2'd0}, what);
   endtask
 
   task automatic test_errors();
@@ -1485,6 +1489,7 @@
     check_stray_beats(1, "stray beat on a ready tile");
     check_stray_beats(64, "stray burst on a ready tile");
     check_extra_beat();
+    check_drop_flags();
   endtask
 
   // ==========================================================================
@@ -1556,7 +1561,7 @@
     drain(20000, {what, ", ROI on the ready tile"});
     if (u_memory.request_tiles.size() != requests)
       fail($sformatf("%s: %0d bursts requested for the ready tiles", what, u_memory.request_tiles.size() - requests));
-    expect_error_status(1, {what, ": error status after the stray beats"});
+    expect_error_status(1, {what, ": error and drop status after the stray beats"}, 1);
   endtask
 
   // Tile 0,0 answers OKAY with rlast low on beat 63 and then one more beat
@@ -1585,7 +1590,7 @@
       fail($sformatf("%s: %0d extra beats sent, expected 1", what, u_memory.strays_sent - sent));
     if (u_scoreboard.error_bins == flagged)
       fail($sformatf("%s: no bin carries the error flag of the failed tile", what));
-    expect_error_status(1, {what, ": error status after the failed burst"});
+    expect_error_status(1, {what, ": error and drop status after the failed burst and its dropped 65th beat"}, 1);
     id = tile_id(tile_key(map, 0, 0, 0));
     if (id < 0)
       fatal($sformatf("%s: tile 0,0 was never fetched", what));
@@ -1605,6 +1610,181 @@
   endtask
 
   // ==========================================================================
+  // Test: the dropped-beat flag, STATUS bit 3 (release 1.5)
+  // ==========================================================================
+
+  // Waits until the read port has been quiet for a while, with no burst due
+  // and no address offered, so that no slot has a request on its way.
+  task automatic wait_port_quiet(string what);
+    int     quiet;
+    longint start;
+    wait_memory_idle(5000, what);
+    quiet = 0;
+    start = cycle;
+    while (quiet < 32 && cycle - start < 5000) begin
+      @(negedge clk);
+      quiet = (axi_arvalid || u_memory.outstanding() > 0) ? 0 : quiet + 1;
+    end
+    if (quiet < 32)
+      fatal($sformatf("%s: the read port never went quiet", what));
+  endtask
+
+  // One beat on an ID with no burst outstanding, which the block must take
+  // and drop. With strict set, axi_rready must be high whenever it is offered.
+  task automatic drop_beat(int id, bit strict, string what);
+    longint sent;
+    sent = u_memory.strays_sent;
+    u_memory.add_stray(id, 0, 1, strict);
+    wait_strays_taken(200, what);
+    if (u_memory.strays_sent != sent + 1)
+      fail($sformatf("%s: %0d beats taken on ID %0d, expected 1", what, u_memory.strays_sent - sent, id));
+  endtask
+
+  task automatic quiet_drop(int id, string what);
+    wait_port_quiet(what);
+    drop_beat(id, 1, what);
+  endtask
+
+  task automatic check_drop_flags();
+    check_last_mismatch(LAST_HIGH_EARLY, "rlast high on beat 31 of a burst");
+    check_last_mismatch(LAST_LOW_ONLY, "rlast low on beat 63 of a burst");
+    check_drop_reads();
+    check_drop_at_commit();
+  endtask
+
+  // An axi_rlast that disagrees with the beat count fails the tile and sets
+  // bit 2, but no beat is dropped, so bit 3 stays 0.
+  task automatic check_last_mismatch(int fault, string what);
+    int     map;
+    longint flagged;
+    longint sent;
+
+    start_stray_case(what, map);
+    set_error_tile(map, 0, 0, 0, fault);
+    flagged = u_scoreboard.error_bins;
+    sent    = u_memory.strays_sent;
+    send_roi(window_checked_roi(16.0, 16.0, 16.0, 16.0, 0, 0), map);
+    drain(20000, {what, ", ROI on the failed tile"});
+    wait_memory_idle(5000, what);
+    if (u_memory.strays_sent != sent)
+      fail($sformatf("%s: %0d beats sent outside a burst", what, u_memory.strays_sent - sent));
+    if (u_scoreboard.error_bins == flagged)
+      fail($sformatf("%s: no bin carries the error flag of the failed tile", what));
+    expect_error_status(1, {what, ": error status alone after the failed burst"}, 0);
+  endtask
+
+  // After one dropped beat, STATUS is read in eight ring cycles in a row.
+  // Each bit rises once and stays, the two differ in one read at most, and
+  // both read 1 from the third ring cycle after their first change.
+  task automatic check_drop_reads();
+    string       what;
+    int          map;
+    logic [32:0] answer;
+    logic [1:0]  flags [$];
+    int          change;
+    int          apart;
+
+    what = "dropped beat, STATUS read in every ring cycle";
+    start_stray_case(what, map);
+    quiet_drop(3, what);
+    u_ring.answers.delete();
+    for (int index = 0; index < 8; index++)
+      u_ring.send({COMMAND_READ, 6'd0, REGISTER_STATUS, 32'd0});
+    u_ring.flush_sends();
+    u_ring.idle(4);
+    while (u_ring.answers.size() > 0) begin
+      answer = u_ring.answers.pop_front();
+      if (!answer[32])
+        fail($sformatf("%s: a STATUS read was not answered", what));
+      else
+        flags.push_back(answer[3:2]);
+    end
+    if (flags.size() != 8)
+      fail($sformatf("%s: %0d of 8 STATUS reads answered", what, flags.size()));
+    change = -1;
+    apart  = 0;
+    foreach (flags[index]) begin
+      if (index > 0 && (flags[index] & flags[index - 1]) != flags[index - 1])
+        fail($sformatf("%s: bits 3:2 fell from %b to %b in read %0d", what, flags[index - 1], flags[index], index));
+      if (flags[index] == 2'b01 || flags[index] == 2'b10)
+        apart++;
+      if (change < 0 && flags[index] != 2'b00)
+        change = index;
+      if (change >= 0 && index >= change + 2 && flags[index] != 2'b11)
+        fail($sformatf("%s: bits 3:2 read %b in read %0d, two ring cycles after read %0d first showed a change",
+                       what, flags[index], index, change));
+    end
+    if (apart > 1)
+      fail($sformatf("%s: bits 2 and 3 differed in %0d reads", what, apart));
+    if (flags.size() > 0 && flags[flags.size() - 1] != 2'b11)
+      fail($sformatf("%s: bits 3:2 read %b at the end", what, flags[flags.size() - 1]));
+    note($sformatf("%s: bits 3:2 first changed in read %0d of 8, %0d reads apart", what, change, apart));
+  endtask
+
+  // A dropped beat taken at each core cycle around the apply of a commit.
+  // A beat whose flag falls before the apply is cleared by it; one in the
+  // same cycle or later leaves both bits set, since set wins over the
+  // commit's clear. Whatever the offset, bits 2 and 3 must end alike, and
+  // the sweep must see both outcomes. Each offset runs at two phases of the
+  // ring clock against the core clock.
+  localparam int DROP_COMMIT_OFFSETS = 40;
+  localparam int DROP_COMMIT_REPEATS = 2;
+
+  task automatic check_drop_at_commit();
+    string       what;
+    int          map;
+    int          polls;
+    int          cleared;
+    int          kept;
+    int          last_cleared;
+    int          first_kept;
+    logic [31:0] data;
+    bit          answered;
+
+    what = "dropped beat in the cycles around an applied commit";
+    start_stray_case(what, map);
+    cleared      = 0;
+    kept         = 0;
+    last_cleared = -1;
+    first_kept   = -1;
+    for (int offset = 0; offset < DROP_COMMIT_OFFSETS; offset++)
+      for (int again = 0; again < DROP_COMMIT_REPEATS; again++) begin
+        wait_port_quiet(what);
+        u_ring.idle(again);
+        u_ring.write_register(REGISTER_COMMIT, 32'd1);
+        wait_cycles(offset);
+        drop_beat(5, 1, $sformatf("%s, offset %0d", what, offset));
+        polls = 0;
+        do begin
+          u_ring.read_register(REGISTER_COMMIT, data, answered);
+          polls++;
+        end while ((!answered || data[0]) && polls < 400);
+        if (!answered || data[0])
+          fatal($sformatf("%s: commit still pending after %0d polls", what, polls));
+        u_ring.idle(4);
+        u_ring.read_register(REGISTER_STATUS, data, answered);
+        if (!answered)
+          fail($sformatf("%s: STATUS read at offset %0d not answered", what, offset));
+        else if (data[3:0] == 4'b0010) begin
+          cleared++;
+          last_cleared = offset;
+        end
+        else if (data[3:0] == 4'b1110) begin
+          kept++;
+          if (first_kept < 0)
+            first_kept = offset;
+        end
+        else
+          fail($sformatf("%s: STATUS reads %h after a beat dropped %0d cycles after the commit write, expected bits 3:0 0010 or 1110",
+                         what, data, offset));
+      end
+    note($sformatf("%s: %0d cleared by the commit (the latest at offset %0d), %0d kept (the first at offset %0d)",
+                   what, cleared, last_cleared, kept, first_kept));
+    if (cleared == 0 || kept == 0)
+      fail($sformatf("%s: the sweep saw %0d beats cleared and %0d kept, so it missed the apply", what, cleared, kept));
+  endtask
+
+  // ==========================================================================
   // Test: ring access and commits
   // ==========================================================================
 
@@ -1670,7 +1850,7 @@
 
     // first map
     setup_map(200, 100, 2, 40'h05_5550_0000, PATTERN_STANDARD, first_map);
-    u_ring.read_expect(REGISTER_STATUS, 32'h0000_0007, 32'h0000_0002, "status after the first commit");
+    u_ring.read_expect(REGISTER_STATUS, 32'h0000_00FF, 32'h0000_0002, "status after the first commit");
     check_map_registers(200, 100, 2, 40'h05_5550_0000, "held registers after a commit");
 
     // same ROI on two maps at one base
@@ -1709,7 +1889,7 @@
     commit_and_wait(4000, "commit behind queued ROIs");
     drain(100000, "ROIs around a commit");
     check_map_registers(150, 80, 3, 40'h06_0000_0000, "held registers after the commit");
-    u_ring.read_expect(REGISTER_STATUS, 32'h0000_0007, 32'h0000_0002, "status at the end");
+    u_ring.read_expect(REGISTER_STATUS, 32'h0000_00FF, 32'h0000_0002, "status at the end");
   endtask
 
   // ==========================================================================
@@ -1769,13 +1949,15 @@
     expect_error_status(0, "error status after a core reset");
     commit_and_wait(400, "commit after the error reset");
 
+    check_drop_core_reset(map);
+
     // reset in each core cycle of the commit handshake
     for (int delay = 0; delay < 60; delay += 3) begin
       u_ring.write_register(REGISTER_COMMIT, 32'd1);
       wait_cycles(delay);
       core_reset(CORE_RESET_MIN, 0);
       commit_and_wait(400, $sformatf("commit after a core reset %0d cycles into the handshake", delay));
-      u_ring.read_expect(REGISTER_STATUS, 32'h0000_0003, 32'h0000_0002, "status after the handshake reset");
+      u_ring.read_expect(REGISTER_STATUS, 32'h0000_000F, 32'h0000_0002, "status after the handshake reset");
       send_traffic(map, 1, 240, 96);
       drain(20000, "ROI after a handshake reset");
     end
@@ -1793,6 +1975,38 @@
     drain(60000, "traffic after an asynchronous core reset");
   endtask
 
+  // A dropped beat sets bits 2 and 3, and rst_n alone, in mid-traffic,
+  // clears both. A beat dropped in the first cycles after rst_n ends, taken
+  // as soon as axi_rready rises, sets both again, and a commit clears them.
+  task automatic check_drop_core_reset(int map);
+    longint released;
+
+    quiet_drop(2, "dropped beat before a core reset");
+    expect_error_status(1, "error and drop status before a core reset", 1);
+    send_traffic(map, 8, 240, 96);
+    wait_bins(40, 40000);
+    wait_fill_in_progress(20000);
+    pending_descriptor.delete();
+    pending_map.delete();
+    core_reset(CORE_RESET_MIN, 1);
+    u_ring.idle(4);
+    u_ring.read_expect(REGISTER_STATUS, 32'h0000_000F, 32'h0000_0000, "status after a core reset in mid-traffic with both flags set");
+
+    core_reset(CORE_RESET_MIN, 0);
+    released = cycle;
+    u_memory.add_stray(6, 0, 1, 0);
+    wait_strays_taken(200, "beat dropped right after a core reset");
+    note($sformatf("beat dropped right after a core reset: offered from the first cycle, taken %0d cycles after rst_n rose",
+                   cycle + 1 - released));
+    u_ring.idle(4);
+    u_ring.read_expect(REGISTER_STATUS, 32'h0000_000F, 32'h0000_000C, "status after a beat dropped right after a core reset");
+    commit_and_wait(400, "commit after a beat dropped right after a core reset");
+    u_ring.idle(4);
+    u_ring.read_expect(REGISTER_STATUS, 32'h0000_000F, 32'h0000_0002, "status after the commit that follows the drop");
+    send_traffic(map, 3, 240, 96);
+    drain(40000, "traffic after the dropped-beat resets");
+  endtask
+
   // ==========================================================================
   // Test: ring reset
   // ==========================================================================
@@ -1803,6 +2017,8 @@
     u_memory.configure(80, 120, 1, 100, 0);
     u_scoreboard.set_ready(100);
     setup_map(200, 100, 2, 40'h0A_0000_0000, PATTERN_STANDARD, map);
+    quiet_drop(4, "dropped beat before a ring reset");
+    expect_error_status(1, "error and drop status before a ring reset", 1);
 
     // mid-traffic, then reads from the first ring cycle after release
     send_traffic(map, 10, 200, 100);
@@ -1815,7 +2031,7 @@
     note($sformatf("%0d of 8 reads answered from the first ring cycle after reset",
                    u_ring.check_answers(ID_VALUE, "ID read right after a ring reset")));
     check_map_registers(200, 100, 2, 40'h0A_0000_0000, "held registers after a ring reset");
-    u_ring.read_expect(REGISTER_STATUS, 32'h0000_0003, 32'h0000_0002, "status after a ring reset");
+    u_ring.read_expect(REGISTER_STATUS, 32'h0000_000F, 32'h0000_000E, "status after a ring reset, both flags left set");
     drain(80000, "traffic across a ring reset");
 
     // words sent deep inside a reset are not taken
@@ -1842,7 +2058,7 @@
       ring_reset(RING_RESET_MIN);
       u_ring.idle(6);
       commit_and_wait(4000, $sformatf("commit after a ring reset %0d cycles into the handshake", delay));
-      u_ring.read_expect(REGISTER_STATUS, 32'h0000_0003, 32'h0000_0002, "status after the handshake reset");
+      u_ring.read_expect(REGISTER_STATUS, 32'h0000_000F, 32'h0000_0002, "status after the handshake reset");
       send_traffic(map, 1, 200, 100);
     end
     drain(80000, "traffic across handshake resets");
@@ -1859,6 +2075,8 @@
     u_memory.configure(60, 120, 1, 100, 0);
     u_scoreboard.set_ready(100);
     setup_map(200, 100, 2, 40'h0B_0000_0000, PATTERN_STANDARD, map);
+    quiet_drop(1, "dropped beat before both resets");
+    expect_error_status(1, "error and drop status before both resets", 1);
 
     // together at the minimum lengths
     send_traffic(map, 8, 200, 100);
@@ -1874,7 +2092,7 @@
     u_ring.idle(4);
     note($sformatf("%0d of 8 reads answered from the first ring cycle after both resets",
                    u_ring.check_answers(ID_VALUE, "ID read right after both resets")));
-    u_ring.read_expect(REGISTER_STATUS, 32'h0000_0003, 32'h0000_0000, "status after both resets");
+    u_ring.read_expect(REGISTER_STATUS, 32'h0000_000F, 32'h0000_0000, "status after both resets");
     check_map_registers(200, 100, 2, 40'h0B_0000_0000, "held registers after both resets");
     commit_and_wait(400, "commit after both resets");
     drain(60000, "traffic after both resets");
@@ -2112,6 +2330,7 @@
       "stray_beat":   check_stray_beats(1, "stray beat on a ready tile");
       "stray_burst":  check_stray_beats(64, "stray burst on a ready tile");
       "extra_beat":   check_extra_beat();
+      "drop_flags":   check_drop_flags();
       "ring":         test_ring();
       "reset_core":   test_reset_core();
       "reset_ring":   test_reset_ring();
