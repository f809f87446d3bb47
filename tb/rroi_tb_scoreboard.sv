// ============================================================================
// rroi_tb_scoreboard.sv : pooled bin checker and stream back-pressure
// ============================================================================

`timescale 1ns/1ps

module rroi_tb_scoreboard (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bin_tvalid,
  output logic        bin_tready,
  input  logic [63:0] bin_tdata,
  input  logic [30:0] bin_tuser,
  input  logic        bin_tlast
);

  import rroi_tb_reference::*;

  // ==========================================================================
  // Back-pressure settings
  // ==========================================================================

  int ready_percent  = 100;
  int ready_low_left = 0;
  bit enabled        = 0;

  longint unsigned random_state = 64'h94D0_49BB_1331_11EB;

  task automatic set_ready(int percent);
    ready_percent = percent;
  endtask

  task automatic hold_ready_low(int cycles);
    ready_low_left = cycles;
  endtask

  // ==========================================================================
  // Expected passes
  // ==========================================================================

  // pass key {tag, group}, bin key {tag, group, bin}
  logic [64:0] expected_bins  [int];
  int          next_bin       [int];
  logic [95:0] reference_bins [int];

  // per ROI, by tag
  int roi_sequence [int];
  int roi_window_x [int];
  int roi_window_y [int];
  int roi_groups   [int];

  function automatic int pass_key(int tag, int group);
    return (tag << 8) | group;
  endfunction

  function automatic int bin_key(int tag, int group, int bin);
    return (tag << 14) | (group << 6) | bin;
  endfunction

  function automatic string pass_name(int pass);
    return $sformatf("tag %04h group %0d", 16'(pass >> 8), pass & 255);
  endfunction

  function automatic void register_roi(int arrival, roi_t roi, int map);
    int pass;
    int window_x;
    int window_y;

    for (int group = 0; group < maps[map].groups; group++) begin
      pass = pass_key(int'(roi.tag), group);
      if (next_bin.exists(pass))
        fail($sformatf("bench reused %s while that pass is due", pass_name(pass)));
      next_bin[pass] = 0;
      for (int bin = 0; bin < BINS; bin++)
        expected_bins[bin_key(int'(roi.tag), group, bin)] = expected_bin(map, roi, group, bin);
    end

    roi_window(roi, window_x, window_y);
    roi_sequence[int'(roi.tag)] = arrival;
    roi_window_x[int'(roi.tag)] = window_x;
    roi_window_y[int'(roi.tag)] = window_y;
    roi_groups[int'(roi.tag)]   = maps[map].groups;
  endfunction

  function automatic int passes_due();
    return next_bin.num();
  endfunction

  // ==========================================================================
  // Observed order
  // ==========================================================================

  int     current_pass        = -1;
  longint passes_completed    = 0;
  longint bins_seen           = 0;
  longint error_bins          = 0;
  longint zero_bins           = 0;
  longint ordered_passes      = 0;
  longint last_transfer_cycle = 0;
  int     order_expected [$];

  // bin transfer cycles of one chosen pass
  int     probe_pass = -1;
  longint probe_cycles [0:BINS-1];

  // passes in the order they left, with their first and last bin cycles
  int     pass_log        [$];
  longint pass_first_bins [int];
  longint pass_last_bins  [int];

  // batch being followed
  int batch_tags [$];
  bit batch_collecting = 0;
  int batch_group      = 0;
  int batch_position   = 0;

  function automatic void expect_order(int passes [$]);
    order_expected = passes;
  endfunction

  function automatic void clear_pass_log();
    pass_log.delete();
    pass_first_bins.delete();
    pass_last_bins.delete();
  endfunction

  function automatic void set_probe(int pass);
    probe_pass = pass;
    for (int bin = 0; bin < BINS; bin++)
      probe_cycles[bin] = -1;
  endfunction

  // A batch runs its ROIs in arrival order, group by group, all in one window
  function automatic void check_batch(int tag, int group);
    int first;
    int last;
    int groups;

    groups = 0;
    if (roi_groups.exists(tag))
      groups = roi_groups[tag];
    if (groups < 2) begin
      batch_tags.delete();
      batch_collecting = 0;
      return;
    end

    if (group == 0) begin
      if (batch_collecting) begin
        first = batch_tags[0];
        last  = batch_tags[batch_tags.size() - 1];
        if (batch_tags.size() >= 4)
          fail($sformatf("tag %04h joins a batch that already holds four ROIs", 16'(tag)));
        if (roi_window_x[tag] != roi_window_x[first] || roi_window_y[tag] != roi_window_y[first])
          fail($sformatf("tag %04h (window %0d,%0d) joins the batch of tag %04h (window %0d,%0d)", 16'(tag),
                         roi_window_x[tag], roi_window_y[tag], 16'(first), roi_window_x[first], roi_window_y[first]));
        if (roi_sequence[tag] < roi_sequence[last])
          fail($sformatf("tag %04h runs after the later tag %04h in one batch", 16'(tag), 16'(last)));
        batch_tags.push_back(tag);
      end
      else begin
        if (batch_tags.size() > 0 && (batch_group != roi_groups[batch_tags[0]] - 1 || batch_position != batch_tags.size()))
          fail($sformatf("tag %04h starts a batch before the batch of tag %04h ran all its groups", 16'(tag), 16'(batch_tags[0])));
        batch_tags.delete();
        batch_tags.push_back(tag);
        batch_collecting = 1;
      end
      return;
    end

    if (batch_collecting) begin
      batch_collecting = 0;
      batch_group      = 1;
      batch_position   = 0;
    end
    else if (batch_position == batch_tags.size()) begin
      batch_group++;
      batch_position = 0;
    end
    if (batch_tags.size() == 0 || group != batch_group || tag != batch_tags[batch_position]) begin
      fail($sformatf("pass %s breaks the group-by-group order of its batch", pass_name(pass_key(tag, group))));
      batch_tags.delete();
      batch_collecting = 0;
      return;
    end
    batch_position++;
  endfunction

  function automatic void pass_started(int pass);
    if (order_expected.size() > 0) begin
      if (pass != order_expected[0])
        fail($sformatf("pass %s started, expected %s next", pass_name(pass), pass_name(order_expected[0])));
      void'(order_expected.pop_front());
      ordered_passes++;
    end
    check_batch(pass >> 8, pass & 255);
  endfunction

  // ==========================================================================
  // Bin transfer
  // ==========================================================================

  function automatic void transfer(logic [95:0] payload);
    int          tag;
    int          group;
    int          bin;
    int          pass;
    int          key;
    logic [64:0] expected;
    logic [63:0] data;
    bit          error;
    bit          last;

    data  = payload[63:0];
    tag   = int'(payload[79:64]);
    group = int'(payload[87:80]);
    bin   = int'(payload[93:88]);
    error = payload[94];
    last  = payload[95];
    pass  = pass_key(tag, group);
    key   = bin_key(tag, group, bin);

    bins_seen++;
    error_bins += error;
    zero_bins  += (data == 64'd0);
    last_transfer_cycle = cycle + 1;

    if (!next_bin.exists(pass)) begin
      fail($sformatf("bin %0d of %s, which is not due", bin, pass_name(pass)));
      return;
    end
    if (current_pass >= 0 && current_pass != pass)
      fail($sformatf("bin %0d of %s arrives inside %s", bin, pass_name(pass), pass_name(current_pass)));
    if (bin != next_bin[pass])
      fail($sformatf("%s: bin index %0d, expected %0d", pass_name(pass), bin, next_bin[pass]));
    if (bin == 0)
      pass_started(pass);

    // data, error flag and last flag
    if (bin < BINS) begin
      expected = expected_bins[key];
      if (data != expected[63:0] || error != expected[64])
        fail($sformatf("%s bin %0d: data %h error %0d, expected data %h error %0d",
                       pass_name(pass), bin, data, error, expected[63:0], expected[64]));
    end
    else
      fail($sformatf("%s: bin index %0d out of range", pass_name(pass), bin));
    if (last != (bin == BINS - 1))
      fail($sformatf("%s bin %0d: bin_tlast %0d", pass_name(pass), bin, last));
    // Test exists() alone, because a read of a missing key adds it
    if (reference_bins.exists(key)) begin
      if (reference_bins[key] != payload)
        fail($sformatf("%s bin %0d: %h differs from the reference file line %h", pass_name(pass), bin, payload, reference_bins[key]));
      reference_bins.delete(key);
    end
    if (pass == probe_pass && bin < BINS)
      probe_cycles[bin] = cycle + 1;
    if (bin == 0) begin
      pass_log.push_back(pass);
      pass_first_bins[pass] = cycle + 1;
    end
    if (bin == BINS - 1)
      pass_last_bins[pass] = cycle + 1;

    // pass bookkeeping
    next_bin[pass] = bin + 1;
    current_pass   = pass;
    if (last || bin >= BINS - 1) begin
      next_bin.delete(pass);
      for (int index = 0; index < BINS; index++)
        expected_bins.delete(bin_key(tag, group, index));
      current_pass = -1;
      passes_completed++;
    end
  endfunction

  // ==========================================================================
  // Falling-edge process
  // ==========================================================================

  bit          waiting         = 0;
  logic [95:0] waiting_payload = '0;

  always @(negedge clk) begin
    logic [95:0] payload;
    payload = {bin_tlast, bin_tuser, bin_tdata};

    // stream held under back-pressure
    if (waiting && rst_n) begin
      if (!bin_tvalid)
        fail("bin_tvalid fell before bin_tready");
      else if (payload != waiting_payload)
        fail($sformatf("bin stream changed under back-pressure: %h, then %h", waiting_payload, payload));
    end

    random_state = random_next(random_state);
    if (ready_low_left > 0) begin
      bin_tready = 0;
      ready_low_left--;
    end
    else
      bin_tready = (random_output(random_state) % 100) < ready_percent;

    if (enabled && rst_n && bin_tvalid && bin_tready) begin
      transfer(payload);
      waiting = 0;
    end
    else begin
      waiting         = enabled && rst_n && bin_tvalid;
      waiting_payload = payload;
    end
  end

  initial
    bin_tready = 0;

  // ==========================================================================
  // Test controls
  // ==========================================================================

  function automatic void start_checking();
    enabled = 1;
  endfunction

  // Reference file lines that differ from the bench arithmetic
  function automatic int compare_reference(roi_t roi, int map);
    int          mismatches;
    int          key;
    logic [64:0] expected;
    logic [95:0] line;

    mismatches = 0;
    for (int group = 0; group < maps[map].groups; group++)
      for (int bin = 0; bin < BINS; bin++) begin
        key      = bin_key(int'(roi.tag), group, bin);
        expected = expected_bin(map, roi, group, bin);
        line     = {bin == BINS - 1, expected[64], 6'(bin), 8'(group), roi.tag, expected[63:0]};
        if (!reference_bins.exists(key)) begin
          mismatches++;
          if (mismatches <= 3)
            fail($sformatf("reference file has no line for tag %h group %0d bin %0d", roi.tag, group, bin));
        end
        else if (reference_bins[key] != line) begin
          mismatches++;
          if (mismatches <= 3)
            fail($sformatf("reference file, tag %h group %0d bin %0d: %h, bench arithmetic gives %h", roi.tag, group, bin,
                           reference_bins[key], line));
        end
      end
    return mismatches;
  endfunction

  function automatic void flush();
    next_bin.delete();
    expected_bins.delete();
    order_expected.delete();
    batch_tags.delete();
    batch_collecting = 0;
    current_pass     = -1;
    waiting          = 0;
  endfunction

  task automatic wait_drained(longint limit, string what);
    longint start;
    string  missing;
    int     shown;

    start = cycle;
    while (next_bin.num() > 0 && cycle - start < limit)
      @(negedge clk);

    if (next_bin.num() > 0) begin
      missing = "";
      shown   = 0;
      foreach (next_bin[pass])
        if (shown < 4) begin
          missing = {missing, $sformatf(" [%s at bin %0d]", pass_name(pass), next_bin[pass])};
          shown++;
        end
      fatal($sformatf("%s: %0d passes unfinished after %0d cycles:%s", what, next_bin.num(), limit, missing));
    end
    if (order_expected.size() > 0) begin
      fail($sformatf("%s: %0d passes of the predicted order never ran", what, order_expected.size()));
      order_expected.delete();
    end
  endtask

  localparam int REFERENCE_LINES = 65536;

  logic [95:0] reference_lines [0:REFERENCE_LINES-1];

  task automatic load_reference(string path, output int count);
    reference_bins.delete();
    for (int index = 0; index < REFERENCE_LINES; index++)
      reference_lines[index] = '1;
    $readmemh(path, reference_lines);
    count = 0;
    for (int index = 0; index < REFERENCE_LINES; index++)
      if (reference_lines[index] != '1) begin
        reference_bins[bin_key(int'(reference_lines[index][79:64]), int'(reference_lines[index][87:80]), int'(reference_lines[index][93:88]))] = reference_lines[index];
        count++;
      end
  endtask

  function automatic int reference_left();
    return reference_bins.num();
  endfunction

endmodule
