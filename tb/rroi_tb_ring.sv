// ============================================================================
// rroi_tb_ring.sv : register ring master and station output checker
// ============================================================================

`timescale 1ns/1ps

module rroi_tb_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [47:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [47:0] ring_out_data
);

  import rroi_tb_reference::*;

  localparam logic [1:0] COMMAND_WRITE    = 2'b00;
  localparam logic [1:0] COMMAND_READ     = 2'b01;
  localparam logic [1:0] COMMAND_RESPONSE = 2'b10;

  // Ring outputs stay quiet from this many ring edges after the fall of
  // ring_rst_n, and words sent this close to either reset edge may be lost.
  localparam int QUIET_AFTER_FALL  = 4;
  localparam int UNSURE_AFTER_RISE = 5;

  // ==========================================================================
  // Words to send and answers received
  // ==========================================================================

  typedef struct packed {
    bit          valid;
    bit          optional;
    bit          response;
    logic [47:0] word;
  } expectation_t;

  logic [47:0]  send_queue    [$];
  logic [32:0]  answers       [$];
  expectation_t expect_newer  = '0;
  expectation_t expect_older  = '0;
  bit           checking      = 0;
  longint       words_checked = 0;

  longint unsigned random_state = 64'hC2B2_AE3D_27D4_EB4F;

  // ==========================================================================
  // Reset tracking
  // ==========================================================================

  bit reset_high     = 0;
  int low_edges      = 0;
  int high_edges     = 0;
  bit previous_reset = 0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      if (reset_high) begin
        reset_high = 0;
        low_edges  = 0;
      end
      low_edges++;
    end
    else begin
      if (!reset_high) begin
        reset_high = 1;
        high_edges = 0;
      end
      high_edges++;
    end
  end

  function automatic bit quiet_required();
    if (!ring_rst_n)
      return !reset_high && low_edges >= QUIET_AFTER_FALL;
    return !reset_high || high_edges <= 1;
  endfunction

  function automatic bit unsure();
    return !ring_rst_n || !reset_high || high_edges < UNSURE_AFTER_RISE;
  endfunction

  // ==========================================================================
  // Station behaviour
  // ==========================================================================

  function automatic expectation_t expectation(logic [47:0] word);
    expectation_t result;
    result.valid    = 1;
    result.optional = 0;
    result.response = 0;
    result.word     = word;
    if (word[47:46] == COMMAND_WRITE || word[47:46] == COMMAND_READ) begin
      if (word[45:40] != 6'd0)
        result.word[45:40] = word[45:40] - 6'd1;
      else if (word[47:46] == COMMAND_WRITE)
        result.valid = 0;
      else begin
        result.response = 1;
        result.word     = {COMMAND_RESPONSE, 6'd0, word[39:32], 32'd0};
      end
    end
    return result;
  endfunction

  function automatic void check_output(expectation_t expected);
    string sent;
    sent = $sformatf("%h", expected.word);

    if (quiet_required() && ring_out_valid)
      fail($sformatf("ring_out_valid high during ring reset, word %h", ring_out_data));
    else if (!expected.valid) begin
      if (ring_out_valid)
        fail($sformatf("ring_out word %h where none is due", ring_out_data));
    end
    else if (!ring_out_valid) begin
      if (expected.response)
        answers.push_back({1'b0, 32'd0});
      if (!expected.optional)
        fail($sformatf("ring_out empty, expected %s one ring cycle after the station took its word", sent));
    end
    else if (expected.response) begin
      if (ring_out_data[47:32] != expected.word[47:32])
        fail($sformatf("read response %h, expected command, hop and address %h", ring_out_data, expected.word[47:32]));
      answers.push_back({1'b1, ring_out_data[31:0]});
    end
    else if (ring_out_data != expected.word)
      fail($sformatf("ring_out word %h, expected %s", ring_out_data, sent));
    words_checked++;
  endfunction

  // ==========================================================================
  // Falling-edge process
  // ==========================================================================

  always @(negedge ring_clk) begin
    logic [63:0] filler;

    // reset fall: words in flight may be lost
    if (!ring_rst_n && previous_reset) begin
      expect_newer.optional = 1;
      expect_older.optional = 1;
    end
    previous_reset = ring_rst_n;

    if (checking)
      check_output(expect_older);
    else if (expect_older.response)
      answers.push_back({1'b0, 32'd0});
    expect_older = expect_newer;

    random_state = random_next(random_state);
    filler       = {random_output(random_state), random_output(random_next(random_state))};
    if (send_queue.size() > 0) begin
      ring_in_valid = 1;
      ring_in_data  = send_queue.pop_front();
      expect_newer  = expectation(ring_in_data);
      expect_newer.optional = unsure();
    end
    else begin
      ring_in_valid = 0;
      ring_in_data  = filler[47:0];
      expect_newer  = '0;
    end
  end

  initial begin
    ring_in_valid = 0;
    ring_in_data  = '0;
  end

  // ==========================================================================
  // Access tasks
  // ==========================================================================

  function automatic void start_checking();
    checking = 1;
  endfunction

  task automatic idle(int cycles);
    repeat (cycles)
      @(negedge ring_clk);
  endtask

  task automatic send(logic [47:0] word);
    send_queue.push_back(word);
  endtask

  task automatic flush_sends();
    while (send_queue.size() != 0)
      @(negedge ring_clk);
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data, int hop = 0);
    send({COMMAND_WRITE, 6'(hop), address, data});
    flush_sends();
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data, output bit answered);
    int waited;
    answers.delete();
    send({COMMAND_READ, 6'd0, address, 32'd0});
    flush_sends();
    waited = 0;
    while (answers.size() == 0 && waited < 8) begin
      @(negedge ring_clk);
      waited++;
    end
    data     = 32'd0;
    answered = 0;
    if (answers.size() == 0)
      fail($sformatf("no answer to the read of ring register %h", address));
    else begin
      {answered, data} = answers.pop_front();
    end
  endtask

  // Every answered read sent with send() must return value
  function automatic int check_answers(logic [31:0] value, string what);
    logic [32:0] answer;
    int          answered;
    answered = 0;
    while (answers.size() > 0) begin
      answer = answers.pop_front();
      if (answer[32]) begin
        answered++;
        if (answer[31:0] != value)
          fail($sformatf("%s: read answered %h, expected %h", what, answer[31:0], value));
      end
    end
    return answered;
  endfunction

  task automatic read_expect(logic [7:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    bit          answered;
    read_register(address, data, answered);
    if (!answered)
      fail($sformatf("%s: read of ring register %h not answered", what, address));
    else if ((data & mask) != (value & mask))
      fail($sformatf("%s: ring register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

endmodule
