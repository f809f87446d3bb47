// ============================================================================
// rroi_arbiter_quad.v : grant terms of one window position
// ============================================================================

module rroi_arbiter_quad (
    input  wire        pending,
    input  wire        fit,
    input  wire [3:0]  need,
    input  wire [1:0]  relative,
    input  wire        in_map,
    input  wire [1:0]  mask,
    input  wire [1:0]  tile_edge,
    input  wire [3:0]  read,
    input  wire [3:0]  high,
    input  wire [1:0]  x_odd,
    input  wire [1:0]  x_even,
    input  wire [2:0]  y_odd,
    input  wire [2:0]  y_even,
    input  wire [1:0]  parity,
    input  wire [11:0] win_slot,
    input  wire [3:0]  win_ready,
    input  wire [3:0]  win_err,
    input  wire [7:0]  reserved_banks,
    output wire        eligible,
    output wire [7:0]  uses,
    output wire [63:0] address,
    output wire [11:0] select,
    output wire [3:0]  zero,
    output wire        error
);

    // ------------------------------------------------------------------------
    // Residency and reservation
    // ------------------------------------------------------------------------

    wire resident;
    wire reserved;

    assign resident = fit & ~|(need & ~win_ready);
    assign reserved = |(uses & reserved_banks);
    assign eligible = pending & resident & ~reserved;
    assign error    = |(need & win_err);

    // ------------------------------------------------------------------------
    // Bank and word of each class
    // ------------------------------------------------------------------------

    genvar class_index;
    generate
        for (class_index = 0; class_index < 4; class_index = class_index + 1) begin : g_class
            wire       step_x;
            wire       step_y;
            wire [1:0] word_x;
            wire [2:0] word_y;
            wire [1:0] quadrant;
            wire [2:0] slot;
            wire [7:0] word;

            assign step_x   = class_index[0] ^ parity[0];
            assign step_y   = class_index[1] ^ parity[1];
            assign word_x   = class_index[0] ? x_odd : x_even;
            assign word_y   = class_index[1] ? y_odd : y_even;
            assign quadrant = {relative[1] | (step_y & tile_edge[1]), relative[0] | (step_x & tile_edge[0])};
            assign slot     = win_slot[quadrant*3 +: 3];
            assign word     = {slot, word_y, word_x};

            assign uses[class_index]     = read[class_index] & ~high[class_index];
            assign uses[class_index + 4] = read[class_index] & high[class_index];

            assign address[class_index*8 +: 8]       = {8{uses[class_index]}} & word;
            assign address[(class_index + 4)*8 +: 8] = {8{uses[class_index + 4]}} & word;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Pixel banks and zero flags
    // ------------------------------------------------------------------------

    genvar pixel;
    generate
        for (pixel = 0; pixel < 4; pixel = pixel + 1) begin : g_pixel
            wire [1:0] pixel_class;
            wire [1:0] quadrant;

            assign pixel_class = {parity[1] ^ pixel[1], parity[0] ^ pixel[0]};
            assign quadrant    = {relative[1] | (pixel[1] & tile_edge[1]), relative[0] | (pixel[0] & tile_edge[0])};

            assign select[pixel*3 +: 3] = {high[pixel_class], pixel_class};
            assign zero[pixel] = ~in_map | (pixel[0] & mask[0]) | (pixel[1] & mask[1]) | win_err[quadrant];
        end
    endgenerate

endmodule
