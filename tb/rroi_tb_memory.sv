// ============================================================================
// rroi_tb_memory.sv : AXI4 read slave serving the feature map tiles
// ============================================================================

`timescale 1ns/1ps

module rroi_tb_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic [2:0]   axi_arid,
  input  logic [3:0]   axi_arcache,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic [2:0]   axi_rid
);

  import rroi_tb_reference::*;

  localparam int BEATS = 64;

  // ==========================================================================
  // Settings
  // ==========================================================================

  int latency_minimum = 100;
  int latency_maximum = 100;
  bit interleave      = 0;
  int address_percent = 100;
  int gap_percent     = 0;
  bit stall           = 0;

  longint unsigned random_state = 64'h5DEE_CE66_D1CE_4E5B;

  task automatic configure(int minimum, int maximum, bit interleaved, int ready_percent, int gaps);
    latency_minimum = minimum;
    latency_maximum = maximum;
    interleave      = interleaved;
    address_percent = ready_percent;
    gap_percent     = gaps;
  endtask

  task automatic set_stall(bit value);
    stall = value;
  endtask

  function automatic int draw(int low, int high);
    random_state = random_next(random_state);
    return low + int'(random_output(random_state) % (high - low + 1));
  endfunction

  // ==========================================================================
  // Bursts, one entry per ID
  // ==========================================================================

  bit     burst_active     [8];
  int     burst_map        [8];
  int     burst_group      [8];
  int     burst_tile_x     [8];
  int     burst_tile_y     [8];
  int     burst_beat       [8];
  int     burst_error_beat [8];
  longint burst_due        [8];
  longint burst_order      [8];

  longint order_next       = 0;
  bit     beat_held        = 0;
  int     beat_id          = 0;
  bit     address_waiting  = 0;
  logic [62:0] address_held = '0;

  int     bursts_accepted  = 0;
  int     bursts_completed = 0;
  int     bursts_errored   = 0;
  longint beats_sent       = 0;

  // burst IDs, tiles and address transfer cycles in request order, since
  // the last clear
  int     request_ids    [$];
  longint request_tiles  [$];
  longint request_cycles [$];

  function automatic void clear_requests();
    request_ids.delete();
    request_tiles.delete();
    request_cycles.delete();
  endfunction

  function automatic int requests_of(longint tile);
    int count;
    count = 0;
    foreach (request_tiles[index])
      count += (request_tiles[index] == tile);
    return count;
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    for (int id = 0; id < 8; id++)
      count += burst_active[id];
    return count;
  endfunction

  function automatic bit fill_in_progress();
    for (int id = 0; id < 8; id++)
      if (burst_active[id] && burst_beat[id] > 0 && burst_beat[id] < BEATS)
        return 1;
    return 0;
  endfunction

  // ==========================================================================
  // Reset
  // ==========================================================================

  function automatic void clear();
    for (int id = 0; id < 8; id++)
      burst_active[id] = 0;
    beat_held       = 0;
    address_waiting = 0;
    axi_arready     = 0;
    axi_rvalid      = 0;
    axi_rdata       = '0;
    axi_rresp       = 2'b00;
    axi_rlast       = 0;
    axi_rid         = 3'd0;
  endfunction

  initial
    clear();

  // ==========================================================================
  // Read address channel
  // ==========================================================================

  function automatic int decode_map(longint address);
    longint size;
    for (int map = 0; map < map_count; map++) begin
      size = longint'(maps[map].tiles_x) * maps[map].tiles_y * maps[map].groups * TILE_BYTES;
      if (maps[map].active && address >= maps[map].base && address < maps[map].base + size)
        return map;
    end
    return -1;
  endfunction

  function automatic void accept_address();
    int     id;
    int     map;
    longint address;
    longint offset;

    id      = int'(axi_arid);
    address = longint'(axi_araddr);

    // fixed burst attributes
    if (axi_arlen != 8'd63)
      fail($sformatf("axi_arlen %0d, expected 63", axi_arlen));
    if (axi_arsize != 3'd5)
      fail($sformatf("axi_arsize %0d, expected 5", axi_arsize));
    if (axi_arburst != 2'b01)
      fail($sformatf("axi_arburst %0d, expected INCR", axi_arburst));
    if (axi_arcache != 4'b0011)
      fail($sformatf("axi_arcache %b, expected 0011", axi_arcache));
    if (axi_arprot != 3'b000)
      fail($sformatf("axi_arprot %b, expected 000", axi_arprot));
    if (axi_araddr[10:0] != 11'd0)
      fail($sformatf("axi_araddr %h is not 2 KiB aligned", axi_araddr));
    if (burst_active[id])
      fail($sformatf("axi_arid %0d reused while %0d beats of its burst are due", id, BEATS - burst_beat[id]));

    // tile of the address
    map = decode_map(address);
    if (map < 0) begin
      fail($sformatf("axi_araddr %h lies in no configured map", axi_araddr));
      map = 0;
    end
    offset = (address - maps[map].base) / TILE_BYTES;

    burst_active[id]     = 1;
    burst_map[id]        = map;
    burst_tile_x[id]     = int'(offset % maps[map].tiles_x);
    burst_tile_y[id]     = int'((offset / maps[map].tiles_x) % maps[map].tiles_y);
    burst_group[id]      = int'(offset / (maps[map].tiles_x * maps[map].tiles_y));
    burst_beat[id]       = 0;
    burst_due[id]        = cycle + 1 + draw(latency_minimum, latency_maximum);
    burst_order[id]      = order_next;
    burst_error_beat[id] = -2;
    if (tile_has_error(map, burst_group[id], burst_tile_x[id], burst_tile_y[id])) begin
      burst_error_beat[id] = error_tiles[tile_key(map, burst_group[id], burst_tile_x[id], burst_tile_y[id])];
      bursts_errored++;
    end
    order_next++;
    bursts_accepted++;
    request_ids.push_back(id);
    request_tiles.push_back(tile_key(map, burst_group[id], burst_tile_x[id], burst_tile_y[id]));
    request_cycles.push_back(cycle + 1);
  endfunction

  function automatic void address_channel();
    logic [62:0] payload;
    payload = {axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arid, axi_arcache, axi_arprot};

    // held request must stay unchanged
    if (address_waiting) begin
      if (!axi_arvalid)
        fail("axi_arvalid fell before axi_arready");
      else if (payload != address_held)
        fail($sformatf("read address changed while waiting: %h, then %h", address_held, payload));
    end

    axi_arready = (draw(0, 99) < address_percent);
    if (axi_arvalid && axi_arready) begin
      accept_address();
      address_waiting = 0;
    end
    else begin
      address_waiting = axi_arvalid;
      address_held    = payload;
    end
  endfunction

  // ==========================================================================
  // Read data channel
  // ==========================================================================

  function automatic int choose_burst();
    int oldest;
    int eligible [$];

    if (stall || (gap_percent > 0 && draw(0, 99) < gap_percent))
      return -1;

    if (!interleave) begin
      oldest = -1;
      for (int id = 0; id < 8; id++)
        if (burst_active[id] && (oldest < 0 || burst_order[id] < burst_order[oldest]))
          oldest = id;
      if (oldest >= 0 && burst_due[oldest] <= cycle + 1)
        return oldest;
      return -1;
    end

    for (int id = 0; id < 8; id++)
      if (burst_active[id] && burst_due[id] <= cycle + 1)
        eligible.push_back(id);
    if (eligible.size() == 0)
      return -1;
    return eligible[draw(0, eligible.size() - 1)];
  endfunction

  function automatic void drive_beat(int id);
    int beat;
    int x;
    int y;

    beat = burst_beat[id];
    y    = burst_tile_y[id] * TILE + (beat >> 2);
    for (int pixel = 0; pixel < 4; pixel++) begin
      x = burst_tile_x[id] * TILE + 4 * (beat & 3) + pixel;
      for (int channel = 0; channel < CHANNELS; channel++)
        axi_rdata[64 * pixel + 8 * channel +: 8] = 8'(pixel_value(burst_map[id], burst_group[id], x, y, channel));
    end

    // error beat carries no data
    axi_rresp = 2'b00;
    if (burst_error_beat[id] == -1 || burst_error_beat[id] == beat) begin
      axi_rresp = 2'b10;
      axi_rdata = {8{32'hDEAD_BEEF}};
    end
    axi_rlast  = (beat == BEATS - 1);
    axi_rid    = 3'(id);
    axi_rvalid = 1;
  endfunction

  function automatic void data_channel();
    int id;

    // a beat stays on the bus until it is taken
    if (!beat_held) begin
      id = choose_burst();
      if (id >= 0) begin
        drive_beat(id);
        beat_held = 1;
        beat_id   = id;
      end
      else begin
        axi_rvalid = 0;
        axi_rdata  = {8{random_output(random_next(random_state))}};
      end
    end

    // transfer at the next rising edge
    if (axi_rvalid && axi_rready) begin
      burst_beat[beat_id]++;
      beats_sent++;
      if (burst_beat[beat_id] == BEATS) begin
        burst_active[beat_id] = 0;
        bursts_completed++;
      end
      beat_held = 0;
    end
  endfunction

  // ==========================================================================
  // Falling-edge process
  // ==========================================================================

  always @(negedge clk) begin
    if (!rst_n)
      clear();
    else begin
      address_channel();
      data_channel();
    end
  end

endmodule
