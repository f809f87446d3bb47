// ============================================================================
// rroi_sampler_point.v : quad fields of one sample position
// ============================================================================

module rroi_sampler_point (
    input  wire [19:0] x,
    input  wire [19:0] y,
    input  wire [9:0]  width_m1,
    input  wire [9:0]  height_m1,
    output wire [9:0]  pixel_x,
    output wire [9:0]  pixel_y,
    output wire [3:0]  x_even,
    output wire [3:0]  y_even,
    output wire        in_map,
    output wire [1:0]  mask,
    output wire [1:0]  tile_edge,
    output wire [3:0]  read,
    output wire [3:0]  high,
    output wire [5:0]  fraction_x,
    output wire [5:0]  fraction_y
);

    // ------------------------------------------------------------------------
    // Integer part and fraction
    // ------------------------------------------------------------------------

    wire [13:0] whole_x;
    wire [13:0] whole_y;

    assign whole_x    = x[19:6];
    assign whole_y    = y[19:6];
    assign fraction_x = x[5:0];
    assign fraction_y = y[5:0];
    assign pixel_x    = whole_x[9:0];
    assign pixel_y    = whole_y[9:0];

    // ------------------------------------------------------------------------
    // Map edges
    // ------------------------------------------------------------------------

    wire in_map_x;
    wire in_map_y;
    wire mask_x;
    wire mask_y;

    assign in_map_x = ~whole_x[13] & ~|whole_x[12:10] & (whole_x[9:0] <= width_m1);
    assign in_map_y = ~whole_y[13] & ~|whole_y[12:10] & (whole_y[9:0] <= height_m1);
    assign in_map   = in_map_x & in_map_y;

    assign mask_x = (whole_x[9:0] == width_m1);
    assign mask_y = (whole_y[9:0] == height_m1);
    assign mask   = {mask_y, mask_x};

    // Last column and row of a tile
    assign tile_edge = {&whole_y[3:0], &whole_x[3:0]};

    // ------------------------------------------------------------------------
    // Pixel classes
    // ------------------------------------------------------------------------

    // The even-class pixel sits at X + 1 when X is odd, so its bits 4:1 carry.
    assign x_even = whole_x[4:1] + {3'b000, whole_x[0]};
    assign y_even = whole_y[4:1] + {3'b000, whole_y[0]};

    genvar class_index;
    generate
        for (class_index = 0; class_index < 4; class_index = class_index + 1) begin : g_class
            wire step_x;
            wire step_y;
            wire column_bit;
            wire row_bit;

            assign step_x     = class_index[0] ^ whole_x[0];
            assign step_y     = class_index[1] ^ whole_y[0];
            assign column_bit = class_index[0] ? whole_x[1] : x_even[0];
            assign row_bit    = class_index[1] ? whole_y[1] : y_even[0];

            assign read[class_index] = in_map & ~(step_x & mask_x) & ~(step_y & mask_y);
            assign high[class_index] = column_bit ^ row_bit;
        end
    endgenerate

endmodule
