// ============================================================================
// rroi_tb_reference.sv : bit-exact pooling arithmetic and common bench state
// ============================================================================

`timescale 1ns/1ps

package rroi_tb_reference;

  localparam int CHANNELS   = 8;
  localparam int GRID       = 7;
  localparam int BINS       = 49;
  localparam int TILE       = 16;
  localparam int TILE_BYTES = 2048;

  // ==========================================================================
  // Bench status
  // ==========================================================================

  longint cycle    = 0;
  int     failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (failures >= 20) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  // Stop the run at once, because every later step depends on this one
  function automatic void fatal(string message);
    fail(message);
    $display("BENCH FAIL run stopped");
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[cycle %0d] %s", cycle, message);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Each process keeps its own random state. The ROI stream of a seeded run
  // then stays the same when the design's timing changes.
  function automatic longint unsigned random_next(longint unsigned state);
    longint unsigned value;
    value = (state == 0) ? 64'h9E37_79B9_7F4A_7C15 : state;
    value = value ^ (value >> 12);
    value = value ^ (value << 25);
    value = value ^ (value >> 27);
    return value;
  endfunction

  function automatic int unsigned random_output(longint unsigned state);
    longint unsigned product;
    product = state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  longint unsigned test_random = 64'h0123_4567_89AB_CDEF;

  function automatic void random_seed(int seed);
    test_random = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    for (int step = 0; step < 8; step++)
      test_random = random_next(test_random);
  endfunction

  function automatic int random_range(int low, int high);
    test_random = random_next(test_random);
    return low + int'(random_output(test_random) % (high - low + 1));
  endfunction

  // ==========================================================================
  // Quarter-wave sine table
  // ==========================================================================

  longint sine_table [0:128];

  function automatic void build_sine_table();
    real angle;
    for (int index = 0; index < 128; index++) begin
      angle = 2.0 * 3.14159265358979323846 * index / 512.0;
      sine_table[index] = longint'($rtoi(16384.0 * $sin(angle) + 0.5));
    end
    sine_table[128] = 16384;
  endfunction

  function automatic void sine_cosine(input logic [8:0] angle, output longint sine, output longint cosine);
    int index;
    index = int'(angle[6:0]);
    case (angle[8:7])
      2'd0: begin
        sine   =  sine_table[index];
        cosine =  sine_table[128 - index];
      end
      2'd1: begin
        sine   =  sine_table[128 - index];
        cosine = -sine_table[index];
      end
      2'd2: begin
        sine   = -sine_table[index];
        cosine = -sine_table[128 - index];
      end
      default: begin
        sine   = -sine_table[128 - index];
        cosine =  sine_table[index];
      end
    endcase
  endfunction

  // ==========================================================================
  // ROI descriptor
  // ==========================================================================

  typedef struct packed {
    logic [15:0] tag;
    logic [8:0]  angle;
    logic [15:0] height;
    logic [15:0] width;
    logic [15:0] centre_y;
    logic [15:0] centre_x;
  } roi_t;

  function automatic logic [127:0] roi_descriptor(roi_t roi, logic [38:0] reserved);
    return {reserved[38:7], roi.tag, reserved[6:0], roi.angle, roi.height, roi.width, roi.centre_y, roi.centre_x};
  endfunction

  function automatic roi_t roi_from_descriptor(logic [127:0] descriptor);
    roi_t roi;
    roi.centre_x = descriptor[15:0];
    roi.centre_y = descriptor[31:16];
    roi.width    = descriptor[47:32];
    roi.height   = descriptor[63:48];
    roi.angle    = descriptor[72:64];
    roi.tag      = descriptor[95:80];
    return roi;
  endfunction

  // ==========================================================================
  // Sample geometry
  // ==========================================================================

  typedef struct packed {
    longint first_x;
    longint first_y;
    longint step_ux;
    longint step_uy;
    longint step_vx;
    longint step_vy;
  } geometry_t;

  function automatic geometry_t roi_geometry(roi_t roi);
    geometry_t geometry;
    longint    sine;
    longint    cosine;
    longint    step_width;
    longint    step_height;

    sine_cosine(roi.angle, sine, cosine);

    // step lengths, Q.12
    step_width  = (longint'(roi.width)  * 4681) >>> 10;
    step_height = (longint'(roi.height) * 4681) >>> 10;

    // step vectors, Q.16
    geometry.step_ux = (step_width  *  cosine) >>> 10;
    geometry.step_uy = (step_width  *  sine)   >>> 10;
    geometry.step_vx = (step_height * -sine)   >>> 10;
    geometry.step_vy = (step_height *  cosine) >>> 10;

    // first sample, Q13.16
    geometry.first_x = (longint'(roi.centre_x) <<< 10) - ((13 * (geometry.step_ux + geometry.step_vx)) >>> 1);
    geometry.first_y = (longint'(roi.centre_y) <<< 10) - ((13 * (geometry.step_uy + geometry.step_vy)) >>> 1);
    return geometry;
  endfunction

  function automatic void sample_position(geometry_t geometry, int column, int row, output longint x, output longint y);
    x = geometry.first_x + column * geometry.step_ux + row * geometry.step_vx;
    y = geometry.first_y + column * geometry.step_uy + row * geometry.step_vy;
  endfunction

  // Window origin from the four corner samples, and its sort key
  function automatic void roi_window(roi_t roi, output int window_x, output int window_y);
    geometry_t geometry;
    longint    x;
    longint    y;
    longint    minimum_x;
    longint    minimum_y;

    geometry  = roi_geometry(roi);
    minimum_x = 64'sh7FFF_FFFF;
    minimum_y = 64'sh7FFF_FFFF;
    for (int corner = 0; corner < 4; corner++) begin
      sample_position(geometry, (corner & 1) * 13, (corner >> 1) * 13, x, y);
      if ((x >>> 16) < minimum_x)
        minimum_x = x >>> 16;
      if ((y >>> 16) < minimum_y)
        minimum_y = y >>> 16;
    end
    window_x = int'(minimum_x >>> 4);
    window_y = int'(minimum_y >>> 4);
  endfunction

  function automatic int window_key(int window_x, int window_y);
    int clamped_x;
    int clamped_y;
    clamped_x = (window_x < 0) ? 0 : (window_x > 63) ? 63 : window_x;
    clamped_y = (window_y < 0) ? 0 : (window_y > 63) ? 63 : window_y;
    return 64 * clamped_y + clamped_x;
  endfunction

  // ==========================================================================
  // Feature maps in memory
  // ==========================================================================

  localparam int PATTERN_STANDARD = 0;
  localparam int PATTERN_SECOND   = 1;
  localparam int PATTERN_UNIFORM  = 2;
  localparam int PATTERN_HASH     = 3;

  typedef struct packed {
    int     width;
    int     height;
    int     tiles_x;
    int     tiles_y;
    int     groups;
    int     pattern;
    longint base;
    bit     active;
  } map_t;

  map_t maps [0:15];
  int   map_count = 0;

  // A map written over the address range of an older one replaces it
  function automatic int add_map(int width, int height, int groups, logic [39:0] base, int pattern);
    map_t   map;
    longint size;
    longint older_size;

    map.width   = width;
    map.height  = height;
    map.tiles_x = (width + TILE - 1) / TILE;
    map.tiles_y = (height + TILE - 1) / TILE;
    map.groups  = groups;
    map.pattern = pattern;
    map.base    = longint'(base);
    map.active  = 1;
    size = longint'(map.tiles_x) * map.tiles_y * groups * TILE_BYTES;

    for (int older = 0; older < map_count; older++) begin
      older_size = longint'(maps[older].tiles_x) * maps[older].tiles_y * maps[older].groups * TILE_BYTES;
      if (map.base < maps[older].base + older_size && maps[older].base < map.base + size)
        maps[older].active = 0;
    end

    if (map_count == 16) begin
      fail("bench holds at most 16 maps");
      return map_count - 1;
    end
    maps[map_count] = map;
    map_count++;
    return map_count - 1;
  endfunction

  function automatic int pixel_value(int map, int group, int x, int y, int channel);
    int unsigned value;
    case (maps[map].pattern)
      PATTERN_STANDARD:
        value = x * 7 + y * 13 + channel * 29 + group * 53 + ((x ^ y) & 15) * 3;
      PATTERN_SECOND:
        value = x * 11 + y * 5 + channel * 37 + group * 17 + ((x + y) & 7) * 9 + 90;
      PATTERN_UNIFORM:
        value = 100;
      default: begin
        value = x * 32'd374761393 + y * 32'd668265263 + channel * 32'd2246822519 + group * 32'd3266489917;
        value = (value ^ (value >> 13)) * 32'd1274126177;
        value = value ^ (value >> 16);
      end
    endcase
    return int'(byte'(value[7:0]));
  endfunction

  // ==========================================================================
  // Tiles that answer with an error response
  // ==========================================================================

  // error beat of each failing tile, -1 for every beat
  int error_tiles [longint];

  function automatic longint tile_key(int map, int group, int tile_x, int tile_y);
    return (longint'(map) << 40) | (longint'(group) << 24) | (longint'(tile_y) << 12) | longint'(tile_x);
  endfunction

  function automatic void set_error_tile(int map, int group, int tile_x, int tile_y, int beat);
    error_tiles[tile_key(map, group, tile_x, tile_y)] = beat;
  endfunction

  function automatic bit tile_has_error(int map, int group, int tile_x, int tile_y);
    return error_tiles.exists(tile_key(map, group, tile_x, tile_y));
  endfunction

  function automatic int map_pixel(int map, int group, longint x, longint y, int channel, inout bit error);
    if (tile_has_error(map, group, int'(x >>> 4), int'(y >>> 4))) begin
      error = 1;
      return 0;
    end
    return pixel_value(map, group, int'(x), int'(y), channel);
  endfunction

  // ==========================================================================
  // Expected bin: {error, data}
  // ==========================================================================

  function automatic logic [64:0] expected_bin(int map, roi_t roi, int group, int bin);
    geometry_t   geometry;
    longint      total [CHANNELS];
    longint      x;
    longint      y;
    longint      pixel_x;
    longint      pixel_y;
    longint      fraction_x;
    longint      fraction_y;
    longint      top;
    longint      bottom;
    longint      p00;
    longint      p10;
    longint      p01;
    longint      p11;
    longint      quotient;
    longint      remainder;
    bit          right_masked;
    bit          lower_masked;
    bit          error;
    logic [63:0] data;

    geometry = roi_geometry(roi);
    error    = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      total[channel] = 0;

    // four samples of the bin
    for (int sample = 0; sample < 4; sample++) begin
      sample_position(geometry, 2 * (bin % GRID) + (sample & 1), 2 * (bin / GRID) + (sample >> 1), x, y);
      pixel_x    = x >>> 16;
      pixel_y    = y >>> 16;
      fraction_x = (x >>> 10) & 63;
      fraction_y = (y >>> 10) & 63;

      if (pixel_x >= 0 && pixel_x < maps[map].width && pixel_y >= 0 && pixel_y < maps[map].height) begin
        right_masked = (pixel_x + 1 == maps[map].width);
        lower_masked = (pixel_y + 1 == maps[map].height);
        for (int channel = 0; channel < CHANNELS; channel++) begin
          p10 = 0;
          p01 = 0;
          p11 = 0;
          p00 = map_pixel(map, group, pixel_x, pixel_y, channel, error);
          if (!right_masked)
            p10 = map_pixel(map, group, pixel_x + 1, pixel_y, channel, error);
          if (!lower_masked)
            p01 = map_pixel(map, group, pixel_x, pixel_y + 1, channel, error);
          if (!right_masked && !lower_masked)
            p11 = map_pixel(map, group, pixel_x + 1, pixel_y + 1, channel, error);
          top    = p00 * (64 - fraction_x) + p10 * fraction_x;
          bottom = p01 * (64 - fraction_x) + p11 * fraction_x;
          total[channel] += top * (64 - fraction_y) + bottom * fraction_y;
        end
      end
    end

    // round half to even, saturate
    for (int channel = 0; channel < CHANNELS; channel++) begin
      quotient  = total[channel] >>> 14;
      remainder = total[channel] & 16383;
      if (remainder > 8192 || (remainder == 8192 && quotient[0]))
        quotient++;
      if (quotient > 127)
        quotient = 127;
      if (quotient < -128)
        quotient = -128;
      data[8 * channel +: 8] = quotient[7:0];
    end
    return {error, data};
  endfunction

endpackage
