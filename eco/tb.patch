--- a/tb/rroi_tb_reference.sv
+++ b/tb/rroi_tb_reference.sv
@@ -288,7 +288,11 @@
   // Tiles that answer with an error response
   // ==========================================================================
 
-  // error beat of each failing tile, -1 for every beat
+  // Error beat of each failing tile, -1 for every beat. LAST_LOW_EXTRA
+  // answers OKAY throughout but drives rlast low on beat 63 and sends one
+  // more beat on the ID with rlast high, which fails the tile all the same.
+  localparam int LAST_LOW_EXTRA = -3;
+
   int error_tiles [longint];
 
   function automatic longint tile_key(int map, int group, int tile_x, int tile_y);
--- a/tb/rroi_tb_memory.sv
+++ b/tb/rroi_tb_memory.sv
@@ -118,6 +118,16 @@
     return 0;
   endfunction
 
+  // stray beats waiting, with their tile beat, rlast and whether axi_rready
+  // must be high in every cycle that one is offered
+  int     stray_ids    [$];
+  int     stray_beats  [$];
+  bit     stray_lasts  [$];
+  bit     stray_strict [$];
+  bit     stray_held   = 0;
+  bit     stray_waited = 0;
+  longint strays_sent  = 0;
+
   // ==========================================================================
   // Reset
   // ==========================================================================
@@ -126,6 +136,11 @@
     for (int id = 0; id < 8; id++)
       burst_active[id] = 0;
     beat_held       = 0;
+    stray_held      = 0;
+    stray_ids.delete();
+    stray_beats.delete();
+    stray_lasts.delete();
+    stray_strict.delete();
     address_waiting = 0;
     axi_arready     = 0;
     axi_rvalid      = 0;
@@ -257,18 +272,26 @@
     return eligible[draw(0, eligible.size() - 1)];
   endfunction
 
-  function automatic void drive_beat(int id);
-    int beat;
-    int x;
-    int y;
+  // Beat of the tile of the latest burst on an ID
+  function automatic logic [255:0] tile_beat(int id, int beat);
+    logic [255:0] data;
+    int           x;
+    int           y;
 
-    beat = burst_beat[id];
-    y    = burst_tile_y[id] * TILE + (beat >> 2);
+    y = burst_tile_y[id] * TILE + (beat >> 2);
     for (int pixel = 0; pixel < 4; pixel++) begin
       x = burst_tile_x[id] * TILE + 4 * (beat & 3) + pixel;
       for (int channel = 0; channel < CHANNELS; channel++)
-        axi_rdata[64 * pixel + 8 * channel +: 8] = 8'(pixel_value(burst_map[id], burst_group[id], x, y, channel));
+        data[64 * pixel + 8 * channel +: 8] = 8'(pixel_value(burst_map[id], burst_group[id], x, y, channel));
     end
+    return data;
+  endfunction
+
+  function automatic void drive_beat(int id);
+    int beat;
+
+    beat      = burst_beat[id];
+    axi_rdata = tile_beat(id, beat);
 
     // error beat carries no data
     axi_rresp = 2'b00;
@@ -276,35 +299,96 @@
       axi_rresp = 2'b10;
       axi_rdata = {8{32'hDEAD_BEEF}};
     end
-    axi_rlast  = (beat == BEATS - 1);
+    axi_rlast  = (beat == BEATS - 1) && burst_error_beat[id] != LAST_LOW_EXTRA;
     axi_rid    = 3'(id);
     axi_rvalid = 1;
   endfunction
 
+  // ==========================================================================
+  // Stray beats
+  // ==========================================================================
+
+  // Beats on an ID with no burst outstanding go ahead of every burst. Beat k
+  // carries beat k of the ID's last tile with the sign bit of every byte
+  // inverted, so each pixel that one overwrites moves by 128.
+  function automatic void add_stray(int id, int beat, bit last, bit strict);
+    stray_ids.push_back(id);
+    stray_beats.push_back(beat);
+    stray_lasts.push_back(last);
+    stray_strict.push_back(strict);
+  endfunction
+
+  // rlast only on beat 63, as in a whole burst
+  function automatic void add_stray_burst(int id, int beats);
+    for (int beat = 0; beat < beats; beat++)
+      add_stray(id, beat % BEATS, beat % BEATS == BEATS - 1, 1);
+  endfunction
+
+  function automatic int strays_waiting();
+    return stray_ids.size();
+  endfunction
+
+  function automatic void drive_stray();
+    axi_rdata  = tile_beat(stray_ids[0], stray_beats[0]) ^ {32{8'h80}};
+    axi_rresp  = 2'b00;
+    axi_rlast  = stray_lasts[0];
+    axi_rid    = 3'(stray_ids[0]);
+    axi_rvalid = 1;
+  endfunction
+
   function automatic void data_channel();
     int id;
 
     // a beat stays on the bus until it is taken
     if (!beat_held) begin
-      id = choose_burst();
-      if (id >= 0) begin
-        drive_beat(id);
-        beat_held = 1;
-        beat_id   = id;
+      if (stray_ids.size() > 0) begin
+        drive_stray();
+        beat_held    = 1;
+        stray_held   = 1;
+        stray_waited = 0;
       end
       else begin
-        axi_rvalid = 0;
-        axi_rdata  = {8{random_output(random_next(random_state))}};
+        id = choose_burst();
+        if (id >= 0) begin
+          drive_beat(id);
+          beat_held = 1;
+          beat_id   = id;
+        end
+        else begin
+          axi_rvalid = 0;
+          axi_rdata  = {8{random_output(random_next(random_state))}};
+        end
       end
     end
 
+    // the channel must not stall for a dropped beat
+    if (stray_held && stray_strict[0] && !axi_rready) begin
+      if (!stray_waited)
+        fail($sformatf("axi_rready low while stray beat %0d on ID %0d is offered", stray_beats[0], stray_ids[0]));
+      stray_waited = 1;
+    end
+
     // transfer at the next rising edge
     if (axi_rvalid && axi_rready) begin
-      burst_beat[beat_id]++;
-      beats_sent++;
-      if (burst_beat[beat_id] == BEATS) begin
-        burst_active[beat_id] = 0;
-        bursts_completed++;
+      if (stray_held) begin
+        void'(stray_ids.pop_front());
+        void'(stray_beats.pop_front());
+        void'(stray_lasts.pop_front());
+        void'(stray_strict.pop_front());
+        stray_held = 0;
+        strays_sent++;
+      end
+      else begin
+        burst_beat[beat_id]++;
+        beats_sent++;
+        if (burst_beat[beat_id] == BEATS) begin
+          burst_active[beat_id] = 0;
+          bursts_completed++;
+
+          // 65th beat, rlast high
+          if (burst_error_beat[beat_id] == LAST_LOW_EXTRA)
+            add_stray(beat_id, 0, 1, 0);
+        end
       end
       beat_held = 0;
     end
--- a/tb/rroi_tb.sv
+++ b/tb/rroi_tb.sv
@@ -22,7 +22,7 @@
   localparam logic [7:0]  REGISTER_COMMIT   = 8'h04;
   localparam logic [7:0]  REGISTER_STATUS   = 8'h05;
   localparam logic [7:0]  REGISTER_ID       = 8'h06;
-  localparam logic [31:0] ID_VALUE          = 32'h524F_4901;
+  localparam logic [31:0] ID_VALUE          = 32'h524F_4902;
 
   localparam logic [1:0]  COMMAND_WRITE     = 2'b00;
   localparam logic [1:0]  COMMAND_READ      = 2'b01;
@@ -1481,6 +1481,127 @@
     send_roi(make_roi(37.0, 20.0, 12.0, 12.0, 90), map);
     drain(30000, "error ROI after commit");
     expect_error_status(1, "error status after new failing reads");
+
+    check_stray_beats(1, "stray beat on a ready tile");
+    check_stray_beats(64, "stray burst on a ready tile");
+    check_extra_beat();
+  endtask
+
+  // ==========================================================================
+  // Test: stray read beats
+  // ==========================================================================
+
+  int stray_case_count = 0;
+
+  // Every case starts from a commit on a map of 4x2 tiles and one group,
+  // which frees every slot and clears STATUS bit 2
+  task automatic start_stray_case(string what, output int map);
+    wait_memory_idle(5000, what);
+    u_memory.configure(20, 20, 0, 100, 0);
+    u_scoreboard.set_ready(100);
+    setup_map(64, 32, 1, 40'h0E_0000_0000 + 40'(stray_case_count) * 40'h10_0000, PATTERN_HASH, map);
+    stray_case_count++;
+    u_memory.clear_requests();
+    expect_error_status(0, {what, ": error status after the commit"});
+    note($sformatf("stray beat case: %s", what));
+  endtask
+
+  // ID of the latest burst for a tile
+  function automatic int tile_id(longint tile);
+    int id;
+    id = -1;
+    foreach (u_memory.request_tiles[index])
+      if (u_memory.request_tiles[index] == tile)
+        id = u_memory.request_ids[index];
+    return id;
+  endfunction
+
+  task automatic wait_strays_taken(longint limit, string what);
+    longint start;
+    start = cycle;
+    while (u_memory.strays_waiting() > 0 && cycle - start < limit)
+      @(negedge clk);
+    if (u_memory.strays_waiting() > 0)
+      fail($sformatf("%s: %0d stray beats still offered after %0d cycles", what, u_memory.strays_waiting(), limit));
+  endtask
+
+  // Steps of 8/7 pixel give every pixel of the tile some weight in some bin
+  function automatic roi_t tile_roi(int tile_x, int tile_y);
+    return window_checked_roi(16.0 * tile_x + 8.0, 16.0 * tile_y + 8.0, 16.0, 16.0, tile_x, tile_y);
+  endfunction
+
+  // The first ROI fetches the four tiles of window (0,0). Stray beats then
+  // arrive on the ID of tile 0,0 while its slot is ready, and a second ROI
+  // reads every pixel of that tile from the same slot.
+  task automatic check_stray_beats(int beats, string what);
+    int map;
+    int id;
+    int requests;
+
+    start_stray_case(what, map);
+    send_roi(window_checked_roi(16.0, 16.0, 16.0, 16.0, 0, 0), map);
+    drain(20000, {what, ", first ROI"});
+    wait_memory_idle(5000, what);
+    expect_error_status(0, {what, ": error status after clean fills"});
+
+    id = tile_id(tile_key(map, 0, 0, 0));
+    if (id < 0)
+      fatal($sformatf("%s: tile 0,0 was never fetched", what));
+    requests = u_memory.request_tiles.size();
+    u_memory.add_stray_burst(id, beats);
+    wait_strays_taken(200, what);
+    note($sformatf("%s: %0d beats taken on ID %0d, which holds tile 0,0", what, beats, id));
+
+    send_roi(tile_roi(0, 0), map);
+    drain(20000, {what, ", ROI on the ready tile"});
+    if (u_memory.request_tiles.size() != requests)
+      fail($sformatf("%s: %0d bursts requested for the ready tiles", what, u_memory.request_tiles.size() - requests));
+    expect_error_status(1, {what, ": error status after the stray beats"});
+  endtask
+
+  // Tile 0,0 answers OKAY with rlast low on beat 63 and then one more beat
+  // on its ID with rlast high. The count ends the burst, which is failed, and
+  // the extra beat is dropped. On a new map, eight ROIs then read every
+  // pixel of the eight tiles, which take all eight free slots and so all
+  // eight IDs. The clean burst on the same ID must fill its slot exactly.
+  task automatic check_extra_beat();
+    string  what;
+    int     map;
+    int     id;
+    longint flagged;
+    longint sent;
+    bit     fetched [int];
+
+    what = "65th beat after rlast low on beat 63";
+    start_stray_case(what, map);
+    set_error_tile(map, 0, 0, 0, LAST_LOW_EXTRA);
+    flagged = u_scoreboard.error_bins;
+    sent    = u_memory.strays_sent;
+    send_roi(window_checked_roi(16.0, 16.0, 16.0, 16.0, 0, 0), map);
+    drain(20000, {what, ", ROI on the failed tile"});
+    wait_memory_idle(5000, what);
+    wait_strays_taken(200, what);
+    if (u_memory.strays_sent != sent + 1)
+      fail($sformatf("%s: %0d extra beats sent, expected 1", what, u_memory.strays_sent - sent));
+    if (u_scoreboard.error_bins == flagged)
+      fail($sformatf("%s: no bin carries the error flag of the failed tile", what));
+    expect_error_status(1, {what, ": error status after the failed burst"});
+    id = tile_id(tile_key(map, 0, 0, 0));
+    if (id < 0)
+      fatal($sformatf("%s: tile 0,0 was never fetched", what));
+
+    what = $sformatf("clean burst on ID %0d after the 65th beat", id);
+    start_stray_case(what, map);
+    for (int tile = 0; tile < 8; tile++)
+      send_roi(tile_roi(tile % 4, tile / 4), map);
+    drain(40000, what);
+    wait_memory_idle(5000, what);
+    foreach (u_memory.request_ids[index])
+      fetched[u_memory.request_ids[index]] = 1;
+    if (u_memory.request_ids.size() != 8 || fetched.num() != 8)
+      fail($sformatf("%s: %0d bursts on %0d IDs for eight tiles and eight free slots", what,
+                     u_memory.request_ids.size(), fetched.num()));
+    expect_error_status(0, {what, ": error status after the clean fills"});
   endtask
 
   // ==========================================================================
@@ -1988,6 +2109,9 @@
       "backpressure": test_backpressure();
       "memory":       test_memory();
       "errors":       test_errors();
+      "stray_beat":   check_stray_beats(1, "stray beat on a ready tile");
+      "stray_burst":  check_stray_beats(64, "stray burst on a ready tile");
+      "extra_beat":   check_extra_beat();
       "ring":         test_ring();
       "reset_core":   test_reset_core();
       "reset_ring":   test_reset_ring();
