// ============================================================================
// rroi_tb.sv : self-checking top-level testbench of rroi
// ============================================================================

`timescale 1ns/1ps

module rroi_tb;

  import rroi_tb_reference::*;

  // Front-end delay, cycles from ROI acceptance to its first grant
  localparam int  D_FRONT        = 19;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int  CORE_RESET_MIN = 64;
  localparam int  RING_RESET_MIN = 4;
  localparam real WATCHDOG_NS    = 400000.0;

  localparam logic [7:0]  REGISTER_MAP_SIZE = 8'h00;
  localparam logic [7:0]  REGISTER_BASE_LO  = 8'h01;
  localparam logic [7:0]  REGISTER_BASE_HI  = 8'h02;
  localparam logic [7:0]  REGISTER_GROUPS   = 8'h03;
  localparam logic [7:0]  REGISTER_COMMIT   = 8'h04;
  localparam logic [7:0]  REGISTER_STATUS   = 8'h05;
  localparam logic [7:0]  REGISTER_ID       = 8'h06;
  localparam logic [31:0] ID_VALUE          = 32'h524F_4901;

  localparam logic [1:0]  COMMAND_WRITE     = 2'b00;
  localparam logic [1:0]  COMMAND_READ      = 2'b01;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real period_ns = 1.0667;

  logic         clk            = 0;
  logic         ring_clk       = 0;
  logic         rst_n          = 0;
  logic         ring_rst_n     = 0;
  logic         scan_en        = 0;
  logic [31:0]  scan_in        = '0;
  logic [31:0]  scan_out;

  logic         roi_valid      = 0;
  logic         roi_ready;
  logic [127:0] roi_data       = '0;

  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [2:0]   axi_arid;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic [2:0]   axi_rid;

  logic         bin_tvalid;
  logic         bin_tready;
  logic [63:0]  bin_tdata;
  logic [30:0]  bin_tuser;
  logic         bin_tlast;

  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0667;
    forever
      #(period_ns / 2.0) clk = ~clk;
  end

  // ring clock offset keeps its edges away from the core's
  initial begin
    #0.37;
    forever
      #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk)
    rroi_tb_reference::cycle++;

  // ==========================================================================
  // Design and bench models
  // ==========================================================================

  rroi dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .roi_valid      (roi_valid),
    .roi_ready      (roi_ready),
    .roi_data       (roi_data),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arid       (axi_arid),
    .axi_arcache    (axi_arcache),
    .axi_arprot     (axi_arprot),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rid        (axi_rid),
    .bin_tvalid     (bin_tvalid),
    .bin_tready     (bin_tready),
    .bin_tdata      (bin_tdata),
    .bin_tuser      (bin_tuser),
    .bin_tlast      (bin_tlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  rroi_tb_memory u_memory (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arid    (axi_arid),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rid     (axi_rid)
  );

  rroi_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  rroi_tb_scoreboard u_scoreboard (
    .clk        (clk),
    .rst_n      (rst_n),
    .bin_tvalid (bin_tvalid),
    .bin_tready (bin_tready),
    .bin_tdata  (bin_tdata),
    .bin_tuser  (bin_tuser),
    .bin_tlast  (bin_tlast)
  );

  // ==========================================================================
  // Core reset window
  // ==========================================================================

  // Ready and valid outputs must be low from the fourth rising edge after
  // rst_n falls until two edges after it rises.
  localparam int QUIET_AFTER_FALL = 4;
  localparam int QUIET_AFTER_RISE = 2;

  bit core_high       = 0;
  int core_low_edges  = 0;
  int core_high_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_high) begin
        core_high      = 0;
        core_low_edges = 0;
      end
      core_low_edges++;
    end
    else begin
      if (!core_high) begin
        core_high       = 1;
        core_high_edges = 0;
      end
      core_high_edges++;
    end
  end

  // the first few are printed, every one counts
  int quiet_failures = 0;

  always @(negedge clk) begin
    bit quiet;
    if (!rst_n)
      quiet = !core_high && core_low_edges >= QUIET_AFTER_FALL;
    else
      quiet = !core_high || core_high_edges < QUIET_AFTER_RISE;
    if (quiet && (roi_ready || axi_arvalid || axi_rready || bin_tvalid)) begin
      quiet_failures++;
      if (quiet_failures <= 3)
        fail($sformatf("core reset: roi_ready %0d axi_arvalid %0d axi_rready %0d bin_tvalid %0d after rising edge %0d since rst_n %s",
                       roi_ready, axi_arvalid, axi_rready, bin_tvalid,
                       rst_n ? (core_high ? core_high_edges : 0) : core_low_edges, rst_n ? "rose" : "fell"));
      else
        rroi_tb_reference::failures++;
    end
  end

  // no ROI before the first map is committed
  bit commit_requested = 0;

  always @(negedge clk)
    if (!commit_requested && core_high && roi_ready)
      fail("roi_ready high before any map was committed");

  // ==========================================================================
  // ROI driver
  // ==========================================================================

  // Every bench process drives and samples on the falling clock edge. No
  // rising-edge flop of the design, gated or not, can then race the bench.

  logic [127:0]    pending_descriptor [$];
  int              pending_map        [$];
  logic [127:0]    offered_descriptor = '0;
  int              offered_map        = 0;
  bit              roi_taken          = 0;
  int              roi_gap_maximum    = 0;
  int              roi_gap_left       = 0;
  int              rois_accepted      = 0;
  longint          accept_cycle [int];
  longint unsigned driver_random      = 64'hD6E8_FEB8_6659_FD93;

  always @(negedge clk) begin
    roi_t roi;

    driver_random = random_next(driver_random);
    if (roi_taken) begin
      roi_valid    = 0;
      roi_taken    = 0;
      roi_gap_left = (roi_gap_maximum > 0) ? int'(random_output(driver_random) % (roi_gap_maximum + 1)) : 0;
    end

    // next descriptor, or filler while idle
    if (!roi_valid) begin
      if (pending_descriptor.size() > 0 && roi_gap_left == 0) begin
        offered_descriptor = pending_descriptor.pop_front();
        offered_map        = pending_map.pop_front();
        roi_valid          = 1;
        roi_data           = offered_descriptor;
      end
      else begin
        if (roi_gap_left > 0)
          roi_gap_left--;
        roi_data = {4{random_output(driver_random)}};
      end
    end

    // transfer at the next rising edge
    if (roi_valid && roi_ready) begin
      roi = roi_from_descriptor(offered_descriptor);
      roi_taken = 1;
      rois_accepted++;
      accept_cycle[int'(roi.tag)] = cycle + 1;
      u_scoreboard.register_roi(rois_accepted, roi, offered_map);
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    $finish;
  end

  // ==========================================================================
  // Common tasks
  // ==========================================================================

  int next_tag = 1;

  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  function automatic logic [15:0] fixed(real value);
    int raw;
    raw = $rtoi(value * 64.0 + 0.5);
    if (raw < 0)
      raw = 0;
    if (raw > 65535)
      raw = 65535;
    return 16'(raw);
  endfunction

  function automatic roi_t make_roi_raw(int centre_x, int centre_y, int width, int height, int angle);
    roi_t roi;
    roi.centre_x = 16'((centre_x < 0) ? 0 : (centre_x > 65535) ? 65535 : centre_x);
    roi.centre_y = 16'((centre_y < 0) ? 0 : (centre_y > 65535) ? 65535 : centre_y);
    roi.width    = 16'(width);
    roi.height   = 16'(height);
    roi.angle    = 9'(angle);
    roi.tag      = 16'(next_tag);
    next_tag++;
    return roi;
  endfunction

  function automatic roi_t make_roi(real centre_x, real centre_y, real width, real height, int angle);
    return make_roi_raw(int'(fixed(centre_x)), int'(fixed(centre_y)), int'(fixed(width)), int'(fixed(height)), angle);
  endfunction

  function automatic int pass_key(int tag, int group);
    return (tag << 8) | group;
  endfunction

  // reserved descriptor bits carry noise, which the design must ignore
  task automatic send_roi(roi_t roi, int map);
    logic [38:0] reserved;
    reserved = {7'(random_range(0, 127)), 31'(random_range(0, 32'h7FFF_FFFF)), 1'(random_range(0, 1))};
    pending_descriptor.push_back(roi_descriptor(roi, reserved));
    pending_map.push_back(map);
  endtask

  task automatic send_descriptor(logic [127:0] descriptor, int map);
    pending_descriptor.push_back(descriptor);
    pending_map.push_back(map);
  endtask

  task automatic wait_sent(longint limit, string what);
    longint start;
    start = cycle;
    while ((pending_descriptor.size() > 0 || roi_valid) && cycle - start < limit)
      @(negedge clk);
    if (pending_descriptor.size() > 0 || roi_valid)
      fatal($sformatf("%s: %0d ROIs still waiting for roi_ready after %0d cycles", what,
                      pending_descriptor.size() + roi_valid, limit));
  endtask

  task automatic drain(longint limit, string what);
    wait_sent(limit, what);
    u_scoreboard.wait_drained(limit, what);
  endtask

  task automatic wait_memory_idle(longint limit, string what);
    longint start;
    start = cycle;
    while (u_memory.outstanding() > 0 && cycle - start < limit)
      @(negedge clk);
    if (u_memory.outstanding() > 0)
      fail($sformatf("%s: %0d bursts unfinished", what, u_memory.outstanding()));
  endtask

  task automatic wait_fill_in_progress(longint limit);
    longint start;
    start = cycle;
    while (!u_memory.fill_in_progress() && cycle - start < limit)
      @(negedge clk);
    if (!u_memory.fill_in_progress())
      fail("no tile fill in progress to reset into");
  endtask

  task automatic wait_bins(longint count, longint limit);
    longint start;
    longint target;
    start  = cycle;
    target = u_scoreboard.bins_seen + count;
    while (u_scoreboard.bins_seen < target && cycle - start < limit)
      @(negedge clk);
    if (u_scoreboard.bins_seen < target)
      fail($sformatf("fewer than %0d bins within %0d cycles", count, limit));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset(int length, bit random_phase);
    int phase;
    @(posedge clk);
    phase = random_range(5, 40) + ((random_range(0, 1) == 1) ? 55 : 0);
    if (random_phase)
      #(period_ns * phase / 100.0);
    else
      #(period_ns / 4.0);
    rst_n = 0;
    repeat (length)
      @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1;
    u_scoreboard.flush();
    note($sformatf("core reset of %0d cycles released", length));
  endtask

  task automatic ring_reset(int length);
    @(posedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    ring_rst_n = 0;
    repeat (length)
      @(posedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    ring_rst_n = 1;
    note($sformatf("ring reset of %0d ring cycles released", length));
  endtask

  task automatic both_reset(int core_length, int ring_length);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n      = 0;
    ring_rst_n = 0;
    fork
      begin
        repeat (core_length)
          @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1;
        u_scoreboard.flush();
      end
      begin
        repeat (ring_length)
          @(posedge ring_clk);
        #(RING_PERIOD_NS / 4.0);
        ring_rst_n = 1;
      end
    join
    note($sformatf("core reset of %0d cycles and ring reset of %0d ring cycles released", core_length, ring_length));
  endtask

  task automatic power_up();
    rst_n      = 0;
    ring_rst_n = 0;
    repeat (6)
      @(posedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    ring_rst_n = 1;
    u_ring.start_checking();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1;
    u_scoreboard.start_checking();
    u_ring.idle(6);
  endtask

  // ==========================================================================
  // Ring access
  // ==========================================================================

  task automatic write_map_registers(int width, int height, int groups, logic [39:0] base);
    u_ring.write_register(REGISTER_MAP_SIZE, {6'd0, 10'(height - 1), 6'd0, 10'(width - 1)});
    u_ring.write_register(REGISTER_BASE_LO, base[31:0]);
    u_ring.write_register(REGISTER_BASE_HI, {24'd0, base[39:32]});
    u_ring.write_register(REGISTER_GROUPS, {24'd0, 8'(groups - 1)});
  endtask

  task automatic commit_and_wait(int limit, string what);
    logic [31:0] data;
    bit          answered;
    int          polls;

    commit_requested = 1;
    u_ring.write_register(REGISTER_COMMIT, 32'd1);
    u_ring.idle(2);
    polls = 0;
    do begin
      u_ring.read_register(REGISTER_COMMIT, data, answered);
      polls++;
    end while ((!answered || data[0]) && polls < limit);
    if (!answered || data[0])
      fatal($sformatf("%s: commit still pending after %0d polls", what, polls));
  endtask

  task automatic setup_map(int width, int height, int groups, logic [39:0] base, int pattern, output int map);
    map = add_map(width, height, groups, base, pattern);
    write_map_registers(width, height, groups, base);
    commit_and_wait(400, "map commit");
    note($sformatf("map %0d: %0d x %0d pixels, %0d groups, base %h", map, width, height, groups, base));
  endtask

  task automatic check_map_registers(int width, int height, int groups, logic [39:0] base, string what);
    u_ring.read_expect(REGISTER_MAP_SIZE, 32'h03FF_03FF, {6'd0, 10'(height - 1), 6'd0, 10'(width - 1)}, what);
    u_ring.read_expect(REGISTER_BASE_LO,  32'hFFFF_FFFF, {base[31:11], 11'd0}, what);
    u_ring.read_expect(REGISTER_BASE_HI,  32'h0000_00FF, {24'd0, base[39:32]}, what);
    u_ring.read_expect(REGISTER_GROUPS,   32'h0000_00FF, {24'd0, 8'(groups - 1)}, what);
  endtask

  // ==========================================================================
  // Queue order for a queue that holds every entry at each decision
  // ==========================================================================

  function automatic void predict_order(roi_t first, roi_t entries [$], int groups, output int order [$]);
    int   windows_x [$];
    int   windows_y [$];
    int   passed    [$];
    int   batch     [$];
    int   last_x;
    int   last_y;
    int   last_key;
    int   chosen_x;
    int   chosen_y;
    int   best;
    int   key;
    int   window_x;
    int   window_y;
    bit   chosen;

    order.delete();
    for (int group = 0; group < groups; group++)
      order.push_back(pass_key(int'(first.tag), group));
    roi_window(first, last_x, last_y);
    last_key = window_key(last_x, last_y);

    foreach (entries[index]) begin
      roi_window(entries[index], window_x, window_y);
      windows_x.push_back(window_x);
      windows_y.push_back(window_y);
      passed.push_back(0);
    end

    while (entries.size() > 0) begin
      // starved entry, same window, or next key in sweep order
      best = -1;
      foreach (entries[index])
        if (best < 0 && passed[index] >= 8)
          best = index;
      if (best < 0)
        foreach (entries[index])
          if (best < 0 && windows_x[index] == last_x && windows_y[index] == last_y)
            best = index;
      if (best < 0) begin
        foreach (entries[index]) begin
          key = window_key(windows_x[index], windows_y[index]);
          if (key >= last_key && (best < 0 || key < window_key(windows_x[best], windows_y[best])))
            best = index;
        end
        if (best < 0)
          foreach (entries[index]) begin
            key = window_key(windows_x[index], windows_y[index]);
            if (best < 0 || key < window_key(windows_x[best], windows_y[best]))
              best = index;
          end
      end
      chosen_x = windows_x[best];
      chosen_y = windows_y[best];

      // up to four of that window, in arrival order
      batch.delete();
      foreach (entries[index])
        if (batch.size() < 4 && windows_x[index] == chosen_x && windows_y[index] == chosen_y)
          batch.push_back(index);
      for (int group = 0; group < groups; group++)
        foreach (batch[position])
          order.push_back(pass_key(int'(entries[batch[position]].tag), group));

      // the rest were passed over once more
      for (int index = entries.size() - 1; index >= 0; index--) begin
        chosen = 0;
        foreach (batch[position])
          if (batch[position] == index)
            chosen = 1;
        if (chosen) begin
          entries.delete(index);
          windows_x.delete(index);
          windows_y.delete(index);
          passed.delete(index);
        end
        else
          passed[index]++;
      end
      last_x   = chosen_x;
      last_y   = chosen_y;
      last_key = window_key(chosen_x, chosen_y);
    end
  endfunction

  // ==========================================================================
  // Test: workload and reach cases
  // ==========================================================================

  localparam int CASE_ROIS_MAXIMUM = 256;

  logic [127:0] case_descriptors [0:CASE_ROIS_MAXIMUM-1];
  logic [31:0]  case_map         [0:2];

  // Case files name the map, the ROIs in arrival order and their bins
  task automatic read_case(string name, output int count, output int width, output int height, output int groups);
    for (int index = 0; index < CASE_ROIS_MAXIMUM; index++)
      case_descriptors[index] = '1;
    for (int index = 0; index < 3; index++)
      case_map[index] = '1;
    $readmemh({"tests/cases/", name, "_map.hex"}, case_map);
    $readmemh({"tests/cases/", name, "_rois.hex"}, case_descriptors);

    if (case_map[0] == '1 || case_map[1] == '1 || case_map[2] == '1)
      fatal($sformatf("%s map file holds fewer than three values", name));
    width  = int'(case_map[0]);
    height = int'(case_map[1]);
    groups = int'(case_map[2]);
    if (width < 1 || width > 1024 || height < 1 || height > 1024 || groups < 1 || groups > 256)
      fatal($sformatf("%s map file gives %0d x %0d pixels and %0d groups", name, width, height, groups));

    count = 0;
    while (count < CASE_ROIS_MAXIMUM && case_descriptors[count] != '1)
      count++;
    for (int index = count; index < CASE_ROIS_MAXIMUM; index++)
      if (case_descriptors[index] != '1)
        fatal($sformatf("%s ROI file has a gap before line %0d", name, index));
    if (count == 0)
      fatal($sformatf("%s ROI file holds no ROI", name));
    note($sformatf("%s case: %0d ROIs on a %0d x %0d map with %0d groups", name, count, width, height, groups));
  endtask

  // Idle engine, tiles resident: bins leave D_FRONT + 2b + 1 cycles after acceptance
  task automatic measure_latency(int map);
    longint latency;
    longint worst;
    roi_t   roi;

    roi     = make_roi(40.0, 40.0, 14.0, 14.0, 0);
    roi.tag = 16'hFFF0;
    send_roi(roi, map);
    drain(20000, "latency warm-up ROI");

    // the other tiles of the window are still filling: wait for the port to go quiet
    while (u_memory.outstanding() != 0)
      @(negedge clk);
    repeat (40)
      @(negedge clk);
    roi.tag = 16'hFFF1;
    u_scoreboard.set_probe(pass_key(int'(roi.tag), 0));
    send_roi(roi, map);
    drain(20000, "latency ROI");
    worst = -1000;
    for (int bin = 0; bin < BINS; bin++) begin
      latency = u_scoreboard.probe_cycles[bin] - accept_cycle[int'(roi.tag)] - longint'(D_FRONT + 2 * bin + 1);
      if (latency > worst)
        worst = latency;
    end
    note($sformatf("latency ROI: bins 0 and 48 transferred %0d and %0d cycles after acceptance, D_FRONT taken as %0d",
                   u_scoreboard.probe_cycles[0] - accept_cycle[int'(roi.tag)],
                   u_scoreboard.probe_cycles[BINS - 1] - accept_cycle[int'(roi.tag)], D_FRONT));
    $display("FIGURE bin_latency_cycles %0d", worst);

    // without contention two samples are granted every cycle, so bins leave two cycles apart
    for (int bin = 1; bin < BINS; bin++)
      if (u_scoreboard.probe_cycles[bin] - u_scoreboard.probe_cycles[bin - 1] != 2)
        fail($sformatf("uncontended bin %0d left %0d cycles after bin %0d, expected 2",
                       bin, u_scoreboard.probe_cycles[bin] - u_scoreboard.probe_cycles[bin - 1], bin - 1));
  endtask

  task automatic run_case(string name, string prefix, bit latency);
    int     count;
    int     width;
    int     height;
    int     groups;
    int     references;
    int     map;
    int     mismatches;
    int     first_tag;
    longint span;
    real    rate;

    read_case(name, count, width, height, groups);
    u_memory.configure(100, 100, 0, 100, 0);
    u_scoreboard.set_ready(100);
    setup_map(width, height, groups, 40'h3A_0004_0000, PATTERN_STANDARD, map);

    // reference bins against the bench's own arithmetic
    u_scoreboard.load_reference({"tests/cases/", name, "_bins.hex"}, references);
    if (references != count * groups * BINS)
      fail($sformatf("%s bin file holds %0d bins, expected %0d", name, references, count * groups * BINS));
    mismatches = 0;
    for (int index = 0; index < count; index++)
      mismatches += u_scoreboard.compare_reference(roi_from_descriptor(case_descriptors[index]), map);
    note($sformatf("%0d reference bins read, %0d differ from the bench arithmetic", references, mismatches));

    if (latency)
      measure_latency(map);

    // sustained run from empty slots
    commit_and_wait(400, {name, " commit"});
    first_tag = int'(roi_from_descriptor(case_descriptors[0]).tag);
    for (int index = 0; index < count; index++)
      send_descriptor(case_descriptors[index], map);
    drain(20000 + 2000 * longint'(count) * groups, name);
    if (u_scoreboard.reference_left() != 0)
      fail($sformatf("%s: %0d reference bins never transferred", name, u_scoreboard.reference_left()));

    span = u_scoreboard.last_transfer_cycle - accept_cycle[first_tag];
    rate = 196.0 * count * groups / span;
    $display("FIGURE %ssamples_per_cycle %0.3f", prefix, rate);
    $display("FIGURE %scycles %0d", prefix, span);
  endtask

  // ==========================================================================
  // Test: random ROIs on random maps
  // ==========================================================================

  task automatic test_random();
    int          map;
    int          width;
    int          height;
    int          groups;
    int          centre_x;
    int          centre_y;
    logic [39:0] base;
    roi_t        roi;

    u_memory.configure(20, 200, 1, 80, 10);
    u_scoreboard.set_ready(80);
    roi_gap_maximum = 6;

    for (int round = 0; round < 3; round++) begin
      // map size never a multiple of 16
      if (round == 2) begin
        width  = random_range(3, 15);
        height = random_range(40, 90);
      end
      else begin
        width  = random_range(17, 400);
        height = random_range(17, 260);
      end
      if (width % 16 == 0)
        width++;
      if (height % 16 == 0)
        height++;
      groups = random_range(1, 3);
      base   = {8'(random_range(0, 255)), 21'(random_range(0, 32'h1F_FFFF)), 11'd0};
      setup_map(width, height, groups, base, (round == 0) ? PATTERN_STANDARD : PATTERN_HASH, map);

      for (int index = 0; index < 14; index++) begin
        case (index % 7)
          0, 6: begin
            centre_x = random_range(0, width * 64);
            centre_y = random_range(0, height * 64);
          end
          1: begin
            centre_x = random_range(0, 8 * 64);
            centre_y = random_range(0, height * 64);
          end
          2: begin
            centre_x = random_range((width - 8) * 64, (width + 8) * 64);
            centre_y = random_range(0, height * 64);
          end
          3: begin
            centre_x = random_range(0, width * 64);
            centre_y = random_range(0, 8 * 64);
          end
          4: begin
            centre_x = random_range(0, width * 64);
            centre_y = random_range((height - 8) * 64, (height + 8) * 64);
          end
          default: begin
            centre_x = random_range(0, (width + 40) * 64);
            centre_y = random_range(0, (height + 40) * 64);
          end
        endcase
        roi = make_roi_raw(centre_x, centre_y, random_range(40, 40 * 64), random_range(40, 40 * 64),
                           (index % 4) * 128 + random_range(0, 127));
        send_roi(roi, map);
      end
      drain(80000, $sformatf("random round %0d", round));
    end

    // dense rotated ROIs inside a large map, for the pairing and conflict paths
    setup_map(241, 177, 1, 40'h21_0000_0000, PATTERN_HASH, map);
    for (int index = 0; index < 40; index++) begin
      roi = make_roi_raw(random_range(40 * 64, 200 * 64), random_range(40 * 64, 137 * 64),
                         random_range(14 * 64, 44 * 64), random_range(14 * 64, 44 * 64),
                         random_range(0, 511));
      send_roi(roi, map);
    end
    // Steps of about 4 pixels across and 8 down: the first two samples of a bin
    // then conflict, and the first and third meet in one bank at words that
    // differ only in one row bit.
    for (int index = 0; index < 8; index++) begin
      roi = make_roi_raw(random_range(60 * 64, 180 * 64), random_range(70 * 64, 105 * 64),
                         random_range(54 * 64, 58 * 64), random_range(110 * 64, 114 * 64),
                         (index < 4) ? 0 : random_range(0, 2));
      send_roi(roi, map);
    end
    drain(120000, "random dense round");
    roi_gap_maximum = 0;
  endtask

  // ==========================================================================
  // Grant schedule of the pairing rule
  // ==========================================================================

  localparam int QUADS = 4 * BINS;

  // Per quad and pixel class {y[0], x[0]}: read flag and pixel position
  bit     quad_reads   [QUADS][4];
  longint quad_pixel_x [QUADS][4];
  longint quad_pixel_y [QUADS][4];

  function automatic void load_quads(roi_t roi, int map);
    geometry_t geometry;
    longint    x;
    longint    y;
    longint    pixel_x;
    longint    pixel_y;
    longint    corner_x;
    longint    corner_y;
    int        pixel_class;
    bit        in_map;

    geometry = roi_geometry(roi);
    for (int quad = 0; quad < QUADS; quad++) begin
      sample_position(geometry, 2 * ((quad / 4) % GRID) + (quad & 1), 2 * ((quad / 4) / GRID) + ((quad >> 1) & 1), x, y);
      pixel_x = x >>> 16;
      pixel_y = y >>> 16;
      in_map  = pixel_x >= 0 && pixel_x < maps[map].width && pixel_y >= 0 && pixel_y < maps[map].height;
      for (int pixel = 0; pixel < 4; pixel++) begin
        corner_x    = pixel_x + (pixel & 1);
        corner_y    = pixel_y + (pixel >> 1);
        pixel_class = int'(2 * (corner_y & 1) + (corner_x & 1));
        quad_reads[quad][pixel_class]   = in_map && corner_x < maps[map].width && corner_y < maps[map].height;
        quad_pixel_x[quad][pixel_class] = corner_x;
        quad_pixel_y[quad][pixel_class] = corner_y;
      end
    end
  endfunction

  // One bank read serves one pixel, and a pixel class lives in two banks
  // told apart by bit 1 of x xor bit 1 of y
  function automatic bit quads_conflict(int first, int second);
    for (int pixel_class = 0; pixel_class < 4; pixel_class++)
      if (quad_reads[first][pixel_class] && quad_reads[second][pixel_class]
          && (((quad_pixel_x[first][pixel_class] ^ quad_pixel_y[first][pixel_class]) & 2)
              == ((quad_pixel_x[second][pixel_class] ^ quad_pixel_y[second][pixel_class]) & 2))
          && (quad_pixel_x[first][pixel_class] != quad_pixel_x[second][pixel_class]
              || quad_pixel_y[first][pixel_class] != quad_pixel_y[second][pixel_class]))
        return 1;
    return 0;
  endfunction

  // Cycle of each bin's last grant, counted from the pass's first grant, with
  // every tile resident and no stall. A is the oldest open quad, B the first
  // later open quad of the two-bin window that does not conflict with A and
  // is not the last open quad of the second bin. With skip_position set, that
  // window position is never taken as B, which only checks that the case
  // depends on it.
  function automatic void pairing_schedule(roi_t roi, int map, int skip_position, output longint finish [BINS]);
    bit pending [QUADS];
    int first;
    int oldest;
    int partner;
    int open_second;
    int cycle_count;

    load_quads(roi, map);
    for (int quad = 0; quad < QUADS; quad++)
      pending[quad] = 1;
    first       = 0;
    cycle_count = 0;
    while (first < BINS) begin
      oldest = -1;
      for (int quad = 4 * first; quad < 4 * first + 4; quad++)
        if (oldest < 0 && pending[quad])
          oldest = quad;

      open_second = 0;
      if (first + 1 < BINS)
        for (int quad = 4 * first + 4; quad < 4 * first + 8; quad++)
          open_second += pending[quad];
      partner = -1;
      for (int quad = oldest + 1; quad < 4 * first + 8 && quad < QUADS; quad++)
        if (partner < 0 && pending[quad] && quad - 4 * first != skip_position
            && !(quad >= 4 * first + 4 && open_second == 1) && !quads_conflict(oldest, quad))
          partner = quad;

      pending[oldest] = 0;
      if (partner >= 0)
        pending[partner] = 0;
      if (!pending[4 * first] && !pending[4 * first + 1] && !pending[4 * first + 2] && !pending[4 * first + 3]) begin
        finish[first] = cycle_count;
        first++;
      end
      cycle_count++;
    end
  endfunction

  // A resident pass must leave its bins at the times the rule gives, each
  // the same number of cycles after its last grant
  task automatic check_pairing(int map, real centre_x, real centre_y, real size, int angle);
    roi_t   roi;
    longint expected [BINS];
    longint without  [BINS];
    longint offset;
    longint delay;

    roi = make_roi(centre_x, centre_y, size, size, angle);
    pairing_schedule(roi, map, 5, without);
    pairing_schedule(roi, map, -1, expected);
    if (without[BINS - 1] == expected[BINS - 1])
      fail($sformatf("pairing case %0.1f x %0.1f at code %0d never needs a partner at window position 5", size, size, angle));
    send_roi(roi, map);
    drain(20000, "pairing warm-up");
    while (u_memory.outstanding() != 0)
      @(negedge clk);
    wait_cycles(40);

    roi.tag = 16'(next_tag);
    next_tag++;
    u_scoreboard.set_probe(pass_key(int'(roi.tag), 0));
    send_roi(roi, map);
    drain(20000, "pairing pass");
    offset = u_scoreboard.probe_cycles[0] - accept_cycle[int'(roi.tag)] - D_FRONT - expected[0];
    note($sformatf("pairing pass %0.1f x %0.1f at code %0d: %0d cycles by the rule (%0d without position 5), bins %0d cycles after their last grant",
                   size, size, angle, expected[BINS - 1] + 1, without[BINS - 1] + 1, offset));
    if (offset > 14)
      fail($sformatf("pairing pass: bin 0 left %0d cycles after its last grant", offset));
    for (int bin = 1; bin < BINS; bin++) begin
      delay = u_scoreboard.probe_cycles[bin] - accept_cycle[int'(roi.tag)] - D_FRONT - expected[bin];
      if (delay != offset)
        fail($sformatf("pairing pass: bin %0d left at cycle %0d of the pass, the pairing rule gives %0d",
                       bin, u_scoreboard.probe_cycles[bin] - u_scoreboard.probe_cycles[0], expected[bin] - expected[0]));
    end
  endtask

  // ==========================================================================
  // Fetch order cases on a map of 4x4 tiles
  // ==========================================================================

  // Cycles from the grant of a bin's last sample to its transfer, with the
  // output FIFO empty and bin_tready high
  localparam int BIN_DELAY = 9;

  int tile_case_count = 0;

  // Every case starts from free slots, and the memory answers each burst
  // after 100 cycles at one beat a cycle in request order
  task automatic start_tile_case(string what, output int map);
    wait_memory_idle(5000, what);
    u_memory.configure(100, 100, 0, 100, 0);
    u_scoreboard.set_ready(100);
    setup_map(64, 64, 2, 40'h0C_0000_0000 + 40'(tile_case_count) * 40'h10_0000, PATTERN_HASH, map);
    tile_case_count++;
    u_memory.clear_requests();
    u_scoreboard.clear_pass_log();
    note($sformatf("fetch order case: %s", what));
  endtask

  function automatic int tile_group(longint tile);
    return int'((tile >> 24) & 16'hFFFF);
  endfunction

  function automatic roi_t window_checked_roi(real centre_x, real centre_y, real width, real height,
                                              int window_x, int window_y);
    roi_t roi;
    int   origin_x;
    int   origin_y;
    roi = make_roi(centre_x, centre_y, width, height, 0);
    roi_window(roi, origin_x, origin_y);
    if (origin_x != window_x || origin_y != window_y)
      fail($sformatf("bench ROI at %0.2f, %0.2f meant for window %0d,%0d lies in window %0d,%0d",
                     centre_x, centre_y, window_x, window_y, origin_x, origin_y));
    return roi;
  endfunction

  // Expected request count of each tile, and none of any other
  int expected_requests [longint];

  function automatic void expect_block(int map, int group, int first_column, int first_row, int columns, int rows, int count);
    for (int row = first_row; row < first_row + rows; row++)
      for (int column = first_column; column < first_column + columns; column++)
        expected_requests[tile_key(map, group, column, row)] = count;
  endfunction

  task automatic check_requests(string what);
    int count;
    int failures_before;
    failures_before = failures;
    foreach (u_memory.request_tiles[index])
      if (!expected_requests.exists(u_memory.request_tiles[index]))
        fail($sformatf("%s: tile %0d,%0d of group %0d requested, which no pass reaches", what,
                       int'(u_memory.request_tiles[index] & 12'hFFF), int'((u_memory.request_tiles[index] >> 12) & 12'hFFF),
                       tile_group(u_memory.request_tiles[index])));
    foreach (expected_requests[tile]) begin
      count = u_memory.requests_of(tile);
      if (count != expected_requests[tile])
        fail($sformatf("%s: tile %0d,%0d of group %0d requested %0d times, expected %0d", what,
                       int'(tile & 12'hFFF), int'((tile >> 12) & 12'hFFF), tile_group(tile), count, expected_requests[tile]));
    end
    if (failures != failures_before)
      note($sformatf("%s: requests in order, as group(column,row)@cycle:%s", what, request_list()));
    expected_requests.delete();
  endtask

  // A small ROI in tile 3,3 runs first, so that the ROIs sent behind it are
  // all queued when the next batch is chosen
  function automatic roi_t corner_roi();
    return window_checked_roi(56.0, 56.0, 6.0, 6.0, 3, 3);
  endfunction

  // Passes of one batch of two groups, appended to the expected order
  int batch_order [$];

  function automatic void expect_batch(roi_t rois [$]);
    for (int group = 0; group < 2; group++)
      foreach (rois[index])
        batch_order.push_back(pass_key(int'(rois[index].tag), group));
  endfunction

  function automatic string request_list();
    string text;
    text = "";
    foreach (u_memory.request_tiles[index])
      text = {text, $sformatf(" g%0d(%0d,%0d)@%0d", tile_group(u_memory.request_tiles[index]),
                              int'(u_memory.request_tiles[index] & 12'hFFF), int'((u_memory.request_tiles[index] >> 12) & 12'hFFF),
                              u_memory.request_cycles[index])};
    return text;
  endfunction

  // Group-1 tiles requested before the last group-0 tile of columns 0 to 2
  function automatic int early_second_group();
    int last_first_group;
    int early;
    last_first_group = -1;
    foreach (u_memory.request_tiles[index])
      if (tile_group(u_memory.request_tiles[index]) == 0 && (u_memory.request_tiles[index] & 12'hFFF) < 3)
        last_first_group = index;
    early = 0;
    for (int index = 0; index < last_first_group; index++)
      early += (tile_group(u_memory.request_tiles[index]) == 1 && (u_memory.request_tiles[index] & 12'hFFF) < 3);
    return early;
  endfunction

  // The reach of this ROI spans tile columns 0 to 2 and rows 0 and 1. Its
  // first window takes four slots. The next pass's tiles may take spare
  // slots only while the spares outnumber the two reach tiles still
  // missing, so at most two group-1 tiles go ahead of the window move to
  // column 2, and no tile is fetched twice.
  task automatic check_wide_reach_room();
    int   map;
    int   early;
    roi_t roi;

    start_tile_case("spare slots ahead of a window move", map);
    roi = window_checked_roi(24.0, 16.0, 40.0, 20.0, 0, 0);
    for (int group = 0; group < 2; group++)
      expect_block(map, group, 0, 0, 3, 2, 1);
    send_roi(roi, map);
    drain(20000, "wide reach");
    wait_memory_idle(5000, "wide reach");
    early = early_second_group();
    if (early > 2)
      fail($sformatf("wide reach: %0d group-1 tiles requested before the last group-0 tile, at most 2 leave room for the move", early));
    check_requests("wide reach");
  endtask

  // A batch with a wide ROI gets no later window, so no group-1 tile is
  // fetched while the narrow ROIs ahead of the wide one run group 0. Group
  // 1 is first needed as the next pass while the wide ROI runs group 0. The
  // wide ROI follows one, two and three narrow ones in its batch.
  task automatic check_wide_batch_prefetch(int narrow_count);
    int     map;
    longint last_grant;
    roi_t   corner;
    roi_t   batch [$];

    start_tile_case($sformatf("later window withheld for a wide batch behind narrow ROIs (%0d)", narrow_count), map);
    corner = corner_roi();
    for (int index = 0; index < narrow_count; index++)
      batch.push_back(window_checked_roi(16.0 - 0.5 * index, 16.0 + 0.25 * index, 20.0 - index, 20.0, 0, 0));
    batch.push_back(window_checked_roi(24.0, 16.0, 40.0, 20.0, 0, 0));
    batch_order.delete();
    expect_batch('{corner});
    expect_batch(batch);
    u_scoreboard.expect_order(batch_order);

    send_roi(corner, map);
    foreach (batch[index])
      send_roi(batch[index], map);
    drain(20000, "wide batch");
    wait_memory_idle(5000, "wide batch");
    if (early_second_group() > 2)
      fail($sformatf("wide batch: %0d group-1 tiles requested before the last group-0 tile, at most 2 leave room for the move",
                     early_second_group()));
    for (int group = 0; group < 2; group++) begin
      expect_block(map, group, 3, 3, 1, 1, 1);
      expect_block(map, group, 0, 0, 3, 2, 1);
    end
    check_requests("wide batch");

    last_grant = u_scoreboard.pass_last_bins[pass_key(int'(batch[narrow_count - 1].tag), 0)] - BIN_DELAY;
    foreach (u_memory.request_tiles[index])
      if (tile_group(u_memory.request_tiles[index]) == 1 && (u_memory.request_tiles[index] & 12'hFFF) < 3
          && u_memory.request_cycles[index] <= last_grant)
        fail($sformatf("wide batch: group-1 tile requested at cycle %0d while narrow group-0 passes ran until cycle %0d",
                       u_memory.request_cycles[index], last_grant));
  endtask

  // ==========================================================================
  // Test: angle codes, bank conflicts and window moves
  // ==========================================================================

  task automatic test_angles();
    int map;
    int slot;
    int codes [9] = '{0, 127, 128, 129, 255, 256, 383, 384, 511};

    u_memory.configure(40, 40, 0, 100, 0);
    u_scoreboard.set_ready(100);
    setup_map(250, 150, 2, 40'h07_FFE0_0000, PATTERN_STANDARD, map);

    // quadrant boundaries, square and oblong
    slot = 0;
    foreach (codes[index]) begin
      send_roi(make_roi(24.0 + 40.0 * (slot % 6), 24.0 + 36.0 * ((slot / 6) % 4), 14.0, 14.0, codes[index]), map);
      slot++;
      send_roi(make_roi(24.5 + 40.0 * (slot % 6), 24.25 + 36.0 * ((slot / 6) % 4), 20.0, 11.5, codes[index]), map);
      slot++;
    end
    drain(60000, "quadrant angles");

    // 22.5 and 45 degree multiples put pairs on diagonal banks
    for (int step = 1; step < 16; step += 2) begin
      send_roi(make_roi(30.0 + 12.0 * step, 40.0, 14.0, 14.0, 32 * step), map);
      send_roi(make_roi(30.0 + 12.0 * step, 100.0, 20.0, 20.0, 32 * step + 32), map);
    end
    drain(60000, "conflict angles");

    // reach past the 2x2 window, tile boundaries, oversize
    send_roi(make_roi(23.41, 40.0, 17.0, 10.0, 0), map);
    send_roi(make_roi(21.9375, 16.0, 20.0, 20.0, 0), map);
    send_roi(make_roi(32.0, 48.0, 14.0, 14.0, 0), map);
    send_roi(make_roi(47.99, 63.99, 9.0, 9.0, 5), map);
    send_roi(make_roi(64.0, 64.0, 31.9, 31.9, 0), map);
    send_roi(make_roi(125.0, 75.0, 100.0, 60.0, 37), map);
    send_roi(make_roi(125.0, 75.0, 160.0, 100.0, 0), map);
    send_roi(make_roi(60.0, 60.0, 64.0, 64.0, 64), map);
    send_roi(make_roi(200.0, 100.0, 40.0, 8.0, 200), map);
    drain(120000, "window moves");

    // the spare quad of a 22x22 ROI at 22.5 degrees pairs into the next bin
    wait_memory_idle(5000, "window moves");
    check_pairing(map, 48.0, 48.0, 22.0, 32);
    check_pairing(map, 175.5, 81.25, 22.0, 32);

    check_wide_reach_room();
    for (int narrow_count = 1; narrow_count <= 3; narrow_count++)
      check_wide_batch_prefetch(narrow_count);
  endtask

  // ==========================================================================
  // Test: map edges
  // ==========================================================================

  task automatic send_edge_set(int map);
    real places [16][2] = '{'{0.0, 35.0}, '{2.5, 35.0}, '{99.5, 35.0}, '{100.0, 35.0}, '{98.0, 10.0},
                            '{50.0, 0.0}, '{50.0, 69.5}, '{50.0, 70.0}, '{0.0, 0.0}, '{100.0, 70.0},
                            '{99.5, 69.5}, '{104.0, 35.0}, '{150.0, 35.0}, '{300.0, 300.0},
                            '{50.0, 35.0}, '{96.2, 66.7}};
    foreach (places[index])
      send_roi(make_roi(places[index][0], places[index][1], 10.0 + (index % 4) * 3.0, 12.0 + (index % 3) * 2.5,
                        random_range(0, 511)), map);
    send_roi(make_roi(50.0, 35.0, 120.0, 90.0, 0), map);
    send_roi(make_roi(50.0, 35.0, 110.0, 100.0, 21), map);
    send_roi(make_roi(6.0, 20.0, 14.0, 14.0, 0), map);
  endtask

  task automatic test_edges();
    int map;

    u_memory.configure(30, 90, 1, 100, 0);
    u_scoreboard.set_ready(100);

    // uniform map: every unmasked pixel reads 100, padding included
    setup_map(100, 70, 2, 40'h00_4000_0000, PATTERN_UNIFORM, map);
    send_edge_set(map);
    drain(120000, "edges on a uniform map");

    wait_memory_idle(5000, "uniform map");
    setup_map(100, 70, 2, 40'h00_4000_0000, PATTERN_STANDARD, map);
    send_edge_set(map);
    drain(120000, "edges on the standard map");

    check_row_bit_pairs();
  endtask

  // On a map of odd height the bottom row is even, and a quad there reads
  // only that row. Each tall ROI below has a bin whose first and third
  // samples lie in one tile, eight rows apart, with the third on the bottom
  // row, while the second waits outside the presented window. Their even-row
  // pixels of odd column then share a bank at words that differ only in bit 3
  // of the row, so the two quads conflict and must not share one read.
  task automatic check_row_bit_pairs();
    int map;
    int rois [16][5] = '{'{3588, 1759, 7199, 7065, 505}, '{8984, 921, 7110, 7736, 499},
                         '{8781, 1125, 5058, 7935, 506}, '{6694, 714, 4206, 6776, 507},
                         '{8843, 799, 6484, 6936, 4},    '{5729, 1133, 6241, 6860, 498},
                         '{3224, 1230, 6642, 7480, 12},  '{5528, 1515, 5329, 7482, 2},
                         '{4790, 1390, 5337, 7246, 504}, '{4410, 919, 6266, 6478, 5},
                         '{5707, 1013, 3392, 6560, 10},  '{6833, 1406, 2691, 7275, 498},
                         '{8946, 1763, 5500, 7408, 502}, '{6843, 1192, 7282, 7660, 506},
                         '{2856, 1514, 7498, 7912, 504}, '{7289, 1294, 4965, 7425, 8}};

    wait_memory_idle(5000, "standard map");
    setup_map(200, 61, 1, 40'h00_4100_0000, PATTERN_HASH, map);
    foreach (rois[index])
      send_roi(make_roi_raw(rois[index][0], rois[index][1], rois[index][2], rois[index][3], rois[index][4]), map);
    drain(120000, "row bit pairs at the bottom edge");
  endtask

  // ==========================================================================
  // Test: stream back-pressure
  // ==========================================================================

  task automatic test_backpressure();
    int map;

    u_memory.configure(60, 60, 0, 100, 0);
    setup_map(180, 90, 2, 40'h11_0000_0000, PATTERN_STANDARD, map);

    // random ready
    u_scoreboard.set_ready(50);
    for (int index = 0; index < 8; index++)
      send_roi(make_roi(20.0 + 19.0 * index, 30.0 + 5.0 * (index % 3), 12.0, 16.0, 40 * index), map);
    drain(60000, "random ready");

    // full output FIFO stalls the sampler
    u_scoreboard.set_ready(100);
    u_scoreboard.hold_ready_low(900);
    for (int index = 0; index < 5; index++)
      send_roi(make_roi(30.0 + 30.0 * index, 60.0, 14.0, 14.0, 64 * index), map);
    drain(60000, "ready held low");

    // sparse ready, then every other cycle
    u_scoreboard.set_ready(8);
    for (int index = 0; index < 2; index++)
      send_roi(make_roi(60.0 + 50.0 * index, 45.0, 10.0, 10.0, 100 + index), map);
    drain(100000, "sparse ready");
    u_scoreboard.set_ready(50);
    for (int index = 0; index < 4; index++) begin
      u_scoreboard.hold_ready_low(random_range(20, 200));
      send_roi(make_roi(150.0 - 30.0 * index, 20.0 + 15.0 * index, 18.0, 9.0, 300 + 7 * index), map);
    end
    drain(100000, "bursty ready");
    u_scoreboard.set_ready(100);
  endtask

  // ==========================================================================
  // Test: memory latency, interleaving and short ROIs
  // ==========================================================================

  task automatic test_memory();
    int map;
    int tile_x;
    int tile_y;

    setup_map(240, 100, 2, 40'h80_0010_0000, PATTERN_STANDARD, map);
    u_scoreboard.set_ready(100);

    // long random latency, bursts interleaved by ID
    u_memory.configure(300, 600, 1, 50, 25);
    for (int index = 0; index < 8; index++)
      send_roi(make_roi(20.0 + 27.0 * index, 20.0 + 9.0 * index, 16.0, 12.0, random_range(0, 511)), map);
    drain(150000, "long latency");

    // short ROIs retire while the rest of their window fills
    u_memory.configure(50, 700, 1, 100, 0);
    for (int index = 0; index < 20; index++) begin
      tile_x = random_range(0, 14);
      tile_y = random_range(0, 6);
      send_roi(make_roi(16.0 * tile_x + random_range(3, 12), 16.0 * tile_y + random_range(3, 12),
                        0.5 + random_range(0, 2), 0.5 + random_range(0, 2), random_range(0, 511)), map);
    end
    drain(150000, "short ROIs");

    // fast memory
    u_memory.configure(1, 3, 1, 100, 0);
    for (int index = 0; index < 6; index++)
      send_roi(make_roi(200.0 - 31.0 * index, 80.0 - 11.0 * index, 15.0, 15.0, random_range(0, 511)), map);
    drain(60000, "fast memory");
    wait_memory_idle(5000, "memory test");

    check_free_slots();
    check_late_fill_writes();
    check_least_recent();
    check_last_bank_write();
  endtask

  // A tile's last write into bank 0 is its pixel (14,14), from beat 59.
  // The first ROI reads tile 3 alone, but a corner below the map puts its
  // window on tiles 2 and 3, so tile 2 is fetched while it runs. The second
  // ROI then reads bank 0 of tile 3 in every cycle of its first bin row,
  // which holds that write back in the fill buffer, and its first quad in
  // tile 2 reads exactly that pixel. The memory latency steps by one cycle
  // from round to round, which moves the end of the fill across that row.
  // Two maps take turns, so that a read before the write finds the other
  // map's pixel in the slot.
  localparam int LAST_WRITE_ROUNDS = 64;

  task automatic check_last_bank_write();
    int          maps [2];
    int          map;
    logic [39:0] base;

    wait_memory_idle(5000, "last bank write");
    maps[0] = add_map(64, 15, 1, 40'h0D_0000_0000, PATTERN_HASH);
    maps[1] = add_map(64, 15, 1, 40'h0D_0100_0000, PATTERN_STANDARD);
    for (int round = 0; round < LAST_WRITE_ROUNDS; round++) begin
      map  = maps[round % 2];
      base = 40'h0D_0000_0000 + 40'(round % 2) * 40'h100_0000;
      write_map_registers(64, 15, 1, base);
      commit_and_wait(400, "last bank write commit");

      // tiles 0, 1 and 3 resident
      u_memory.configure(10, 10, 0, 100, 0);
      send_roi(make_roi(8.0, 8.0, 4.0, 4.0, 0), map);
      send_roi(make_roi(24.0, 8.0, 4.0, 4.0, 0), map);
      send_roi(make_roi(56.0, 8.0, 4.0, 4.0, 0), map);
      drain(20000, "last bank write, resident tiles");
      wait_memory_idle(5000, "last bank write, resident tiles");

      // first bin row at x = 53 and 50, then x = 46 in tile 2, all on row 14
      u_memory.configure(1 + round, 1 + round, 0, 100, 0);
      send_roi(make_roi_raw(3200, 688, 240, 1472, 2), map);
      send_roi(make_roi_raw(2143, 928, 1, 2691, 128), map);
      drain(20000, $sformatf("last bank write, latency %0d", 1 + round));
      wait_memory_idle(5000, "last bank write");
    end
  endtask

  // After a lone ROI of window (0,0) its group-0 tiles were last used
  // before its group-1 pass, and nothing is used while the engine idles.
  // The two tiles of an ROI in tile 3,3 then replace two group-0 tiles, and
  // a second ROI of window (0,0) fetches exactly those two again.
  task automatic check_least_recent();
    int   map;
    int   count;
    int   failures_before;
    roi_t roi;

    start_tile_case("least recently used slots", map);
    failures_before = failures;
    roi = window_checked_roi(16.0, 16.0, 20.0, 20.0, 0, 0);
    send_roi(roi, map);
    drain(20000, "least recent, first ROI");
    wait_memory_idle(5000, "least recent, first ROI");
    wait_cycles(100);

    u_memory.clear_requests();
    send_roi(corner_roi(), map);
    drain(20000, "least recent, tile 3,3");
    wait_memory_idle(5000, "least recent, tile 3,3");
    wait_cycles(100);
    send_roi(window_checked_roi(16.5, 15.5, 20.0, 20.0, 0, 0), map);
    drain(20000, "least recent, second ROI");
    wait_memory_idle(5000, "least recent, second ROI");

    for (int group = 0; group < 2; group++) begin
      count = 0;
      for (int tile = 0; tile < 4; tile++)
        count += u_memory.requests_of(tile_key(map, group, tile % 2, tile / 2));
      if (count != 2 - 2 * group)
        fail($sformatf("least recent: %0d group-%0d tiles of window (0,0) fetched again, expected %0d", count, group, 2 - 2 * group));
    end
    if (u_memory.request_tiles.size() != 4)
      fail($sformatf("least recent: %0d bursts after the first ROI, expected 4", u_memory.request_tiles.size()));
    if (failures != failures_before)
      note($sformatf("least recent: requests in order, as group(column,row)@cycle:%s", request_list()));
  endtask

  // Two windows of four tiles each fill the eight slots exactly. A miss takes
  // a free slot first, so no tile is fetched twice however often the windows
  // are visited again, and the first eight bursts carry eight different IDs.
  task automatic check_free_slots();
    int  map;
    bit  seen_tiles [longint];
    bit  seen_ids   [int];

    u_memory.configure(20, 60, 0, 100, 0);
    setup_map(64, 32, 1, 40'h80_0200_0000, PATTERN_HASH, map);
    u_memory.clear_requests();
    for (int visit = 0; visit < 8; visit++) begin
      send_roi(make_roi(((visit % 2 == 0) ? 16.0 : 48.0) + random_range(-16, 16) / 64.0,
                        16.0 + random_range(-16, 16) / 64.0, 16.0, 16.0, random_range(0, 511)), map);
      drain(20000, $sformatf("window visit %0d", visit));
    end
    wait_memory_idle(5000, "window visits");

    foreach (u_memory.request_tiles[index]) begin
      if (seen_tiles.exists(u_memory.request_tiles[index]))
        fail($sformatf("tile %h fetched again in burst %0d although eight slots hold all eight tiles",
                       u_memory.request_tiles[index], index));
      seen_tiles[u_memory.request_tiles[index]] = 1;
      if (index < 8) begin
        if (seen_ids.exists(u_memory.request_ids[index]))
          fail($sformatf("burst %0d after the commit reuses ID %0d while free slots remain", index, u_memory.request_ids[index]));
        seen_ids[u_memory.request_ids[index]] = 1;
      end
    end
    if (u_memory.request_tiles.size() != 8)
      fail($sformatf("%0d bursts for eight distinct tiles", u_memory.request_tiles.size()));
  endtask

  // Two ROIs of one window run back to back on the bottom row of a map 15
  // pixels high, so that their quads read row 14 alone. The first lies on the
  // resident left tile, with its early rows below the map, and then reads
  // banks 0 and 1 in every cycle. Meanwhile the tracker fetches the right
  // tile for the second ROI, whose first quad reads that tile's pixel
  // (14, 14), the last pixel that a fill writes into bank 0. That write waits
  // in the fill buffer while the first ROI keeps the bank busy. The memory
  // latency steps by one cycle from round to round, which moves the end of
  // the fill across the change of pass.
  localparam int LATE_FILL_ROUNDS = 32;

  task automatic check_late_fill_writes();
    int map;

    setup_map(32 * LATE_FILL_ROUNDS, 15, 1, 40'h80_0400_0000, PATTERN_HASH, map);
    for (int round = 0; round < LATE_FILL_ROUNDS; round++) begin
      u_memory.configure(4, 4, 0, 100, 0);
      send_roi(make_roi(32.0 * round + 8.0, 8.0, 8.0, 8.0, 0), map);
      drain(20000, "left tile");
      wait_memory_idle(5000, "left tile");

      u_memory.configure(1 + round, 1 + round, 0, 100, 0);
      send_roi(make_roi_raw(2048 * round + 928, 962, 1, 10, 256), map);
      send_roi(make_roi_raw(2048 * round + 1471, 915, 1, 968, 128), map);
      drain(20000, $sformatf("late fill, latency %0d", 1 + round));
      wait_memory_idle(5000, "right tile");
    end
  endtask

  // ==========================================================================
  // Test: error responses
  // ==========================================================================

  task automatic expect_error_status(bit value, string what);
    u_ring.idle(4);
    u_ring.read_expect(REGISTER_STATUS, 32'h0000_0004, {29'd0, value, 2'd0}, what);
  endtask

  task automatic test_errors();
    int map;

    u_memory.configure(40, 120, 1, 100, 0);
    u_scoreboard.set_ready(100);
    setup_map(160, 96, 2, 40'h00_0020_0000, PATTERN_STANDARD, map);
    set_error_tile(map, 0, 2, 1, -1);
    set_error_tile(map, 1, 2, 1, 0);
    set_error_tile(map, 0, 5, 3, 63);
    set_error_tile(map, 1, 6, 4, 17);
    expect_error_status(0, "error status after the commit");

    // inside, straddling and beside the failing tiles
    send_roi(make_roi(40.0, 24.0, 8.0, 8.0, 0), map);
    send_roi(make_roi(32.0, 24.0, 20.0, 8.0, 0), map);
    send_roi(make_roi(88.0, 56.0, 14.0, 14.0, 30), map);
    send_roi(make_roi(104.0, 72.0, 16.0, 16.0, 64), map);
    send_roi(make_roi(95.5, 63.5, 12.0, 6.0, 140), map);
    drain(60000, "error tiles");
    expect_error_status(1, "error status after failing reads");

    // a commit clears the sticky flag
    commit_and_wait(400, "commit after errors");
    expect_error_status(0, "error status after a commit");
    send_roi(make_roi(130.0, 20.0, 12.0, 12.0, 10), map);
    drain(30000, "clean ROI");
    expect_error_status(0, "error status after clean reads");

    send_roi(make_roi(37.0, 20.0, 12.0, 12.0, 90), map);
    drain(30000, "error ROI after commit");
    expect_error_status(1, "error status after new failing reads");
  endtask

  // ==========================================================================
  // Test: ring access and commits
  // ==========================================================================

  task automatic test_ring();
    int          map;
    int          first_map;
    logic [31:0] value;
    logic [47:0] word;
    roi_t        roi;

    u_memory.configure(40, 40, 0, 100, 0);
    u_scoreboard.set_ready(100);

    // identity and unused addresses
    u_ring.read_expect(REGISTER_ID, 32'hFFFF_FFFF, ID_VALUE, "ID register");
    u_ring.read_expect(8'h07, 32'hFFFF_FFFF, 32'd0, "unused address 07");
    u_ring.read_expect(8'h3F, 32'hFFFF_FFFF, 32'd0, "unused address 3F");
    u_ring.read_expect(8'hFF, 32'hFFFF_FFFF, 32'd0, "unused address FF");

    // held registers: field widths
    u_ring.write_register(REGISTER_MAP_SIZE, 32'hFFFF_FFFF);
    u_ring.write_register(REGISTER_BASE_LO, 32'hFFFF_FFFF);
    u_ring.write_register(REGISTER_BASE_HI, 32'hFFFF_FFFF);
    u_ring.write_register(REGISTER_GROUPS, 32'hFFFF_FFFF);
    u_ring.read_expect(REGISTER_MAP_SIZE, 32'h03FF_03FF, 32'h03FF_03FF, "MAP_SIZE fields");
    u_ring.read_expect(REGISTER_BASE_LO, 32'hFFFF_FFFF, 32'hFFFF_F800, "BASE_LO fields");
    u_ring.read_expect(REGISTER_BASE_HI, 32'h0000_00FF, 32'h0000_00FF, "BASE_HI fields");
    u_ring.read_expect(REGISTER_GROUPS, 32'h0000_00FF, 32'h0000_00FF, "GROUPS fields");
    for (int index = 0; index < 3; index++) begin
      value = {31'(random_range(0, 32'h7FFF_FFFF)), 1'(random_range(0, 1))};
      u_ring.write_register(REGISTER_BASE_LO, value);
      u_ring.read_expect(REGISTER_BASE_LO, 32'hFFFF_FFFF, {value[31:11], 11'd0}, "BASE_LO random");
    end

    // write then read on consecutive ring cycles
    u_ring.send({COMMAND_WRITE, 6'd0, REGISTER_GROUPS, 32'h0000_0042});
    u_ring.read_expect(REGISTER_GROUPS, 32'h0000_00FF, 32'h0000_0042, "read right after a write");

    // words for other stations pass with one hop fewer
    u_ring.write_register(REGISTER_GROUPS, 32'h0000_0005, 1);
    u_ring.write_register(REGISTER_GROUPS, 32'h0000_0006, 63);
    u_ring.send({COMMAND_READ, 6'd7, REGISTER_ID, 32'h1234_5678});
    u_ring.send({2'b10, 6'd0, REGISTER_GROUPS, 32'hCAFE_F00D});
    u_ring.send({2'b10, 6'd3, REGISTER_ID, 32'h0BAD_CAFE});
    u_ring.send({2'b11, 6'd0, REGISTER_GROUPS, 32'h0000_0009});
    u_ring.send({2'b11, 6'd9, REGISTER_MAP_SIZE, 32'hFFFF_0000});
    for (int index = 0; index < 24; index++) begin
      word[47:46] = 2'(random_range(0, 3));
      word[45:40] = 6'((word[47:46] < 2) ? random_range(1, 63) : random_range(0, 63));
      word[39:0]  = {8'(random_range(0, 255)), 31'(random_range(0, 32'h7FFF_FFFF)), 1'(random_range(0, 1))};
      u_ring.send(word);
    end
    u_ring.flush_sends();
    u_ring.idle(3);
    u_ring.read_expect(REGISTER_GROUPS, 32'h0000_00FF, 32'h0000_0042, "GROUPS after words for other stations");

    // read-only registers ignore writes
    u_ring.write_register(REGISTER_ID, 32'h0);
    u_ring.write_register(REGISTER_STATUS, 32'hFFFF_FFFF);
    u_ring.write_register(8'h20, 32'hFFFF_FFFF);
    u_ring.read_expect(REGISTER_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    u_ring.read_expect(8'h20, 32'hFFFF_FFFF, 32'd0, "unused address after a write");

    // first map
    setup_map(200, 100, 2, 40'h05_5550_0000, PATTERN_STANDARD, first_map);
    u_ring.read_expect(REGISTER_STATUS, 32'h0000_0007, 32'h0000_0002, "status after the first commit");
    check_map_registers(200, 100, 2, 40'h05_5550_0000, "held registers after a commit");

    // same ROI on two maps at one base
    roi = make_roi(61.3, 37.8, 15.0, 13.0, 77);
    send_roi(roi, first_map);
    drain(30000, "ROI on the first map");
    wait_memory_idle(5000, "first map");
    setup_map(200, 100, 2, 40'h05_5550_0000, PATTERN_SECOND, map);
    roi.tag = 16'(next_tag);
    next_tag++;
    send_roi(roi, map);
    drain(30000, "same ROI on the second map");

    // commit while ROIs are queued
    u_memory.configure(400, 500, 1, 100, 0);
    for (int index = 0; index < 6; index++)
      send_roi(make_roi(20.0 + 30.0 * index, 30.0 + 10.0 * index, 12.0, 12.0, 50 * index), map);
    wait_sent(5000, "ROIs before the commit");
    first_map = map;
    map = add_map(150, 80, 3, 40'h06_0000_0000, PATTERN_STANDARD);
    write_map_registers(150, 80, 3, 40'h06_0000_0000);
    u_ring.write_register(REGISTER_COMMIT, 32'd1);
    u_ring.idle(2);
    u_ring.read_expect(REGISTER_COMMIT, 32'h0000_0001, 32'h0000_0001, "commit pending while ROIs run");
    u_ring.read_expect(REGISTER_STATUS, 32'h0000_0001, 32'h0000_0001, "status pending while ROIs run");

    // held registers are frozen while the commit waits
    u_ring.write_register(REGISTER_GROUPS, 32'h0000_0000);
    u_ring.write_register(REGISTER_MAP_SIZE, 32'h0000_0000);
    u_ring.write_register(REGISTER_BASE_LO, 32'h0000_0000);
    check_map_registers(150, 80, 3, 40'h06_0000_0000, "held registers while a commit waits");

    // later ROIs take the new map
    for (int index = 0; index < 4; index++)
      send_roi(make_roi(20.0 + 33.0 * index, 20.0 + 14.0 * index, 10.0, 14.0, 25 * index), map);
    commit_and_wait(4000, "commit behind queued ROIs");
    drain(100000, "ROIs around a commit");
    check_map_registers(150, 80, 3, 40'h06_0000_0000, "held registers after the commit");
    u_ring.read_expect(REGISTER_STATUS, 32'h0000_0007, 32'h0000_0002, "status at the end");
  endtask

  // ==========================================================================
  // Test: core reset
  // ==========================================================================

  task automatic send_traffic(int map, int count, int width, int height);
    for (int index = 0; index < count; index++)
      send_roi(make_roi(random_range(8, width - 8) + random_range(0, 63) / 64.0,
                        random_range(8, height - 8) + random_range(0, 63) / 64.0,
                        random_range(6, 24), random_range(6, 24), random_range(0, 511)), map);
  endtask

  task automatic test_reset_core();
    int map;
    int accepted;

    u_memory.configure(150, 250, 1, 100, 0);
    u_scoreboard.set_ready(100);
    setup_map(240, 96, 2, 40'h00_7700_0000, PATTERN_STANDARD, map);

    // reset in a fill with a commit pending, first ROI from the first cycle
    send_traffic(map, 8, 240, 96);
    wait_bins(40, 40000);
    u_ring.write_register(REGISTER_COMMIT, 32'd1);
    wait_fill_in_progress(20000);
    pending_descriptor.delete();
    pending_map.delete();
    core_reset(CORE_RESET_MIN, 0);
    send_traffic(map, 6, 240, 96);
    commit_and_wait(4000, "commit held over a core reset");
    drain(80000, "traffic after a core reset with a pending commit");

    // reset clears the applied map: no ROI until the next commit
    send_traffic(map, 8, 240, 96);
    wait_bins(60, 40000);
    wait_fill_in_progress(20000);
    pending_descriptor.delete();
    pending_map.delete();
    core_reset(CORE_RESET_MIN, 0);
    accepted = rois_accepted;
    send_traffic(map, 3, 240, 96);
    wait_cycles(300);
    if (rois_accepted != accepted)
      fail("ROI accepted after a core reset before any commit");
    u_ring.read_expect(REGISTER_STATUS, 32'h0000_0003, 32'h0000_0000, "status after a core reset");
    check_map_registers(240, 96, 2, 40'h00_7700_0000, "held registers after a core reset");
    commit_and_wait(400, "commit after a core reset");
    drain(60000, "traffic after a core reset");

    // reset clears the sticky error flag
    set_error_tile(map, 0, 1, 1, 5);
    send_roi(make_roi(24.0, 24.0, 8.0, 8.0, 0), map);
    drain(30000, "error ROI before a core reset");
    expect_error_status(1, "error status before a core reset");
    core_reset(CORE_RESET_MIN, 0);
    expect_error_status(0, "error status after a core reset");
    commit_and_wait(400, "commit after the error reset");

    // reset in each core cycle of the commit handshake
    for (int delay = 0; delay < 60; delay += 3) begin
      u_ring.write_register(REGISTER_COMMIT, 32'd1);
      wait_cycles(delay);
      core_reset(CORE_RESET_MIN, 0);
      commit_and_wait(400, $sformatf("commit after a core reset %0d cycles into the handshake", delay));
      u_ring.read_expect(REGISTER_STATUS, 32'h0000_0003, 32'h0000_0002, "status after the handshake reset");
      send_traffic(map, 1, 240, 96);
      drain(20000, "ROI after a handshake reset");
    end

    // asynchronous reset edge, longer pulse
    u_memory.configure(20, 400, 1, 70, 20);
    send_traffic(map, 8, 240, 96);
    wait_bins(100, 40000);
    wait_fill_in_progress(20000);
    pending_descriptor.delete();
    pending_map.delete();
    core_reset(21, 1);
    send_traffic(map, 4, 240, 96);
    commit_and_wait(400, "commit after an asynchronous core reset");
    drain(60000, "traffic after an asynchronous core reset");
  endtask

  // ==========================================================================
  // Test: ring reset
  // ==========================================================================

  task automatic test_reset_ring();
    int map;

    u_memory.configure(80, 120, 1, 100, 0);
    u_scoreboard.set_ready(100);
    setup_map(200, 100, 2, 40'h0A_0000_0000, PATTERN_STANDARD, map);

    // mid-traffic, then reads from the first ring cycle after release
    send_traffic(map, 10, 200, 100);
    wait_bins(30, 40000);
    ring_reset(RING_RESET_MIN);
    for (int index = 0; index < 8; index++)
      u_ring.send({COMMAND_READ, 6'd0, REGISTER_ID, 32'd0});
    u_ring.flush_sends();
    u_ring.idle(4);
    note($sformatf("%0d of 8 reads answered from the first ring cycle after reset",
                   u_ring.check_answers(ID_VALUE, "ID read right after a ring reset")));
    check_map_registers(200, 100, 2, 40'h0A_0000_0000, "held registers after a ring reset");
    u_ring.read_expect(REGISTER_STATUS, 32'h0000_0003, 32'h0000_0002, "status after a ring reset");
    drain(80000, "traffic across a ring reset");

    // words sent deep inside a reset are not taken
    fork
      ring_reset(12);
      begin
        u_ring.idle(6);
        u_ring.send({COMMAND_WRITE, 6'd0, REGISTER_GROUPS, 32'h0000_0007});
        u_ring.send({COMMAND_READ, 6'd0, REGISTER_ID, 32'd0});
        u_ring.send({COMMAND_WRITE, 6'd0, REGISTER_MAP_SIZE, 32'h0000_0000});
        u_ring.flush_sends();
      end
    join
    u_ring.idle(6);
    check_map_registers(200, 100, 2, 40'h0A_0000_0000, "held registers after words sent in reset");

    // reset in each ring cycle of the commit handshake
    for (int delay = 0; delay < 14; delay++) begin
      if (delay % 2 == 1)
        send_traffic(map, 2, 200, 100);
      u_ring.send({COMMAND_WRITE, 6'd0, REGISTER_COMMIT, 32'h0000_0001});
      u_ring.flush_sends();
      u_ring.idle(delay);
      ring_reset(RING_RESET_MIN);
      u_ring.idle(6);
      commit_and_wait(4000, $sformatf("commit after a ring reset %0d cycles into the handshake", delay));
      u_ring.read_expect(REGISTER_STATUS, 32'h0000_0003, 32'h0000_0002, "status after the handshake reset");
      send_traffic(map, 1, 200, 100);
    end
    drain(80000, "traffic across handshake resets");
    check_map_registers(200, 100, 2, 40'h0A_0000_0000, "held registers at the end");
  endtask

  // ==========================================================================
  // Test: both resets
  // ==========================================================================

  task automatic test_reset_both();
    int map;

    u_memory.configure(60, 120, 1, 100, 0);
    u_scoreboard.set_ready(100);
    setup_map(200, 100, 2, 40'h0B_0000_0000, PATTERN_STANDARD, map);

    // together at the minimum lengths
    send_traffic(map, 8, 200, 100);
    wait_bins(50, 40000);
    wait_fill_in_progress(20000);
    pending_descriptor.delete();
    pending_map.delete();
    both_reset(CORE_RESET_MIN, RING_RESET_MIN);
    send_traffic(map, 5, 200, 100);
    for (int index = 0; index < 8; index++)
      u_ring.send({COMMAND_READ, 6'd0, REGISTER_ID, 32'd0});
    u_ring.flush_sends();
    u_ring.idle(4);
    note($sformatf("%0d of 8 reads answered from the first ring cycle after both resets",
                   u_ring.check_answers(ID_VALUE, "ID read right after both resets")));
    u_ring.read_expect(REGISTER_STATUS, 32'h0000_0003, 32'h0000_0000, "status after both resets");
    check_map_registers(200, 100, 2, 40'h0B_0000_0000, "held registers after both resets");
    commit_and_wait(400, "commit after both resets");
    drain(60000, "traffic after both resets");

    // core held longer: the commit waits for it
    send_traffic(map, 6, 200, 100);
    wait_bins(40, 40000);
    pending_descriptor.delete();
    pending_map.delete();
    fork
      both_reset(120, 4);
      begin
        u_ring.idle(6);
        u_ring.write_register(REGISTER_COMMIT, 32'd1);
      end
    join
    send_traffic(map, 4, 200, 100);
    commit_and_wait(400, "commit issued during a core reset");
    drain(60000, "traffic after a long core reset");

    // ring held longer
    send_traffic(map, 6, 200, 100);
    wait_bins(40, 40000);
    pending_descriptor.delete();
    pending_map.delete();
    both_reset(8, 10);
    send_traffic(map, 4, 200, 100);
    u_ring.idle(6);
    commit_and_wait(400, "commit after a long ring reset");
    drain(60000, "traffic after a long ring reset");
  endtask

  // ==========================================================================
  // Test: channel groups and queue order
  // ==========================================================================

  localparam int GROUP_TEST_GROUPS = 4;

  function automatic roi_t window_roi(int tile, real offset, int angle);
    roi_t roi;
    int   window_x;
    int   window_y;
    roi = make_roi(16.0 * tile + 8.0 + offset, 6.0, 6.0 + offset / 2.0, 6.0, angle);
    roi_window(roi, window_x, window_y);
    if (window_x != tile || window_y != 0)
      fail($sformatf("bench ROI meant for window %0d lies in window %0d,%0d", tile, window_x, window_y));
    return roi;
  endfunction

  // Every entry is queued behind a stalled first pass before the second
  // decision, which fixes the order
  task automatic run_ordered_phase(roi_t first, roi_t entries [$], int map, string what);
    int order [$];

    commit_and_wait(400, {what, " commit"});
    u_memory.set_stall(1);
    send_roi(first, map);
    wait_sent(2000, what);
    wait_cycles(200);
    foreach (entries[index])
      send_roi(entries[index], map);
    wait_sent(3000, {what, ": the queue must hold 12 ROIs"});
    wait_cycles(200);
    predict_order(first, entries, GROUP_TEST_GROUPS, order);
    u_scoreboard.expect_order(order);
    u_memory.set_stall(0);
    drain(150000, what);
  endtask

  task automatic test_groups();
    int   map;
    int   accepted;
    roi_t first;
    roi_t entries [$];
    int   arrival [11] = '{12, 2, 7, 12, 0, 7, 12, 2, 7, 12, 12};

    u_memory.configure(30, 60, 1, 100, 0);
    u_scoreboard.set_ready(100);
    setup_map(320, 12, GROUP_TEST_GROUPS, 40'h00_0800_0000, PATTERN_STANDARD, map);

    // starvation: the entry behind the sweep is taken after eight batches
    first = window_roi(8, 0.0, 0);
    entries.delete();
    entries.push_back(window_roi(3, 0.5, 0));
    for (int tile = 9; tile < 19; tile++)
      entries.push_back(window_roi(tile, -1.0 + 0.2 * tile, 0));
    run_ordered_phase(first, entries, map, "starvation order");

    // batches of one window, at most four, in arrival order, then the wrap
    first = window_roi(2, 0.0, 0);
    entries.delete();
    foreach (arrival[index])
      entries.push_back(window_roi(arrival[index], -2.0 + 0.4 * index, 0));
    run_ordered_phase(first, entries, map, "batch order");

    // three disjoint windows in a row
    commit_and_wait(400, "disjoint windows commit");
    send_roi(make_roi(12.0, 6.0, 12.0, 8.0, 3), map);
    send_roi(make_roi(76.0, 6.0, 12.0, 8.0, 509), map);
    send_roi(make_roi(140.0, 6.0, 12.0, 8.0, 7), map);
    drain(60000, "three disjoint windows");

    // a full queue stops roi_ready
    commit_and_wait(400, "full queue commit");
    u_memory.set_stall(1);
    accepted = rois_accepted;
    for (int index = 0; index < 20; index++)
      send_roi(make_roi(random_range(4, 316) + 0.5, 6.0, random_range(4, 10), random_range(3, 8), random_range(0, 511)), map);
    wait_cycles(1500);
    note($sformatf("%0d of 20 ROIs accepted while the first pass waits for memory", rois_accepted - accepted));
    if (rois_accepted - accepted < 12)
      fail($sformatf("only %0d ROIs accepted while the first pass waits, the queue holds 12", rois_accepted - accepted));
    if (rois_accepted - accepted >= 20)
      fail("all 20 ROIs accepted while the first pass waits: roi_ready never fell");
    u_memory.set_stall(0);
    drain(150000, "full queue");

    check_late_entry();
    check_waiting_bound();
  endtask

  // A batch of two ROIs runs in window A while one ROI of window B waits.
  // Once the batch's group-0 passes are handed out, B is committed as the
  // next batch and its group-0 tiles are fetched while A runs group 1. An
  // ROI of A sent when A's group 1 starts waits for A's next visit, after
  // B, so B's tiles are fetched once and A's twice.
  task automatic check_late_entry();
    int   map;
    roi_t corner;
    roi_t batch [$];
    roi_t other;
    roi_t late;

    start_tile_case("late ROI of the running window", map);
    corner = corner_roi();
    batch.push_back(window_checked_roi(16.0, 16.0, 20.0, 20.0, 0, 0));
    batch.push_back(window_checked_roi(15.0, 17.0, 18.0, 18.0, 0, 0));
    other = window_checked_roi(48.0, 16.0, 20.0, 20.0, 2, 0);
    late  = window_checked_roi(17.0, 15.0, 20.0, 20.0, 0, 0);
    batch_order.delete();
    expect_batch('{corner});
    expect_batch(batch);
    expect_batch('{other});
    expect_batch('{late});
    u_scoreboard.expect_order(batch_order);
    for (int group = 0; group < 2; group++) begin
      expect_block(map, group, 3, 3, 1, 1, 1);
      expect_block(map, group, 0, 0, 2, 2, 2);
      expect_block(map, group, 2, 0, 2, 2, 1);
    end

    send_roi(corner, map);
    foreach (batch[index])
      send_roi(batch[index], map);
    send_roi(other, map);
    wait_pass_started(pass_key(int'(batch[0].tag), 1), 20000, "late ROI");
    send_roi(late, map);
    drain(40000, "late ROI");
    wait_memory_idle(5000, "late ROI");
    check_requests("late ROI");
  endtask

  // An ROI of window B arrives while a batch of window A runs, and ROIs of
  // A keep the queue full behind it. Each ranking prefers the running
  // window, until the ROI of B has been passed over by 8 batch starts and
  // wins.
  task automatic check_waiting_bound();
    int     map;
    int     batches;
    int     previous_group;
    int     pass;
    bit     found;
    longint arrival;
    roi_t   first;
    roi_t   other;

    start_tile_case("waiting bound behind the running window", map);
    first = window_checked_roi(16.0, 16.0, 12.0, 12.0, 0, 0);
    send_roi(first, map);
    wait_pass_started(pass_key(int'(first.tag), 0), 20000, "waiting bound");

    other = window_checked_roi(48.0, 16.0, 12.0, 12.0, 2, 0);
    send_roi(other, map);
    wait_sent(2000, "waiting bound");
    arrival = accept_cycle[int'(other.tag)];
    for (int index = 0; index < 40; index++)
      send_roi(window_checked_roi(16.0 + random_range(-32, 32) / 16.0, 16.0 + random_range(-32, 32) / 16.0,
                                  12.0, 12.0, 0, 0), map);
    drain(200000, "waiting bound");

    // batch starts of window A between B's acceptance and its first pass
    batches        = 0;
    previous_group = 1;
    found          = 0;
    foreach (u_scoreboard.pass_log[index]) begin
      pass = u_scoreboard.pass_log[index];
      if (!found && pass == pass_key(int'(other.tag), 0))
        found = 1;
      if (!found && (pass & 255) == 0 && previous_group == 1 && u_scoreboard.pass_first_bins[pass] > arrival)
        batches++;
      previous_group = pass & 255;
    end
    note($sformatf("waiting bound: the ROI of window B ran after %0d batches of window A", batches));
    if (!found)
      fail("waiting bound: the ROI of window B never ran");
    else if (batches > 8)
      fail($sformatf("waiting bound: the ROI of window B waited for %0d batches of window A, the bound is 8", batches));
    else if (batches < 8)
      fail($sformatf("waiting bound: the ROI of window B ran after %0d batches although window A always had a waiting ROI", batches));
  endtask

  task automatic wait_pass_started(int pass, longint limit, string what);
    longint start;
    start = cycle;
    while (!u_scoreboard.pass_first_bins.exists(pass) && cycle - start < limit)
      @(negedge clk);
    if (!u_scoreboard.pass_first_bins.exists(pass))
      fatal($sformatf("%s: %s never started", what, u_scoreboard.pass_name(pass)));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic run_test(string test);
    case (test)
      "workload":     run_case("workload", "", 1);
      "reach":        run_case("reach", "reach_", 0);
      "random":       test_random();
      "angles":       test_angles();
      "edges":        test_edges();
      "backpressure": test_backpressure();
      "memory":       test_memory();
      "errors":       test_errors();
      "ring":         test_ring();
      "reset_core":   test_reset_core();
      "reset_ring":   test_reset_ring();
      "reset_both":   test_reset_both();
      "groups":       test_groups();
      default:        fail({"unknown test ", test});
    endcase
  endtask

  // A run may name several tests, separated by commas, which follow each
  // other after one power-up
  initial begin : run
    string test;
    string name;
    int    seed;
    int    start;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_seed(seed);
    build_sine_table();
    note($sformatf("test %s, seed %0d, clock period %0.4f ns", test, seed, period_ns));

    power_up();
    start = 0;
    for (int index = 0; index <= test.len(); index++)
      if (index == test.len() || test[index] == ",") begin
        name = test.substr(start, index - 1);
        if (start > 0)
          note({"next test ", name});
        run_test(name);
        start = index + 1;
      end

    wait_cycles(50);
    note($sformatf("%0d ROIs accepted, %0d passes and %0d bins checked (%0d flagged, %0d zero, %0d passes in a predicted order)",
                   rois_accepted, u_scoreboard.passes_completed, u_scoreboard.bins_seen,
                   u_scoreboard.error_bins, u_scoreboard.zero_bins, u_scoreboard.ordered_passes));
    note($sformatf("%0d bursts read (%0d with an error response), %0d ring words checked",
                   u_memory.bursts_accepted, u_memory.bursts_errored, u_ring.words_checked));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
