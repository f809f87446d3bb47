// ============================================================================
// rroi_sampler_fit.v : tile quadrants of one quad in a window
// ============================================================================

module rroi_sampler_fit (
    input  wire [5:0] tile_x,
    input  wire [5:0] tile_y,
    input  wire       in_map,
    input  wire [1:0] mask,
    input  wire [1:0] tile_edge,
    input  wire [7:0] origin_x,
    input  wire [7:0] origin_y,
    input  wire [8:0] origin_x_next,
    input  wire [8:0] origin_y_next,
    output wire       fit,
    output wire [1:0] relative,
    output wire [3:0] need
);

    // ------------------------------------------------------------------------
    // Tile of p00 against the origin
    // ------------------------------------------------------------------------

    wire at_x0;
    wire at_x1;
    wire at_y0;
    wire at_y1;

    assign at_x0 = (origin_x == {2'b00, tile_x});
    assign at_x1 = (origin_x_next == {3'b000, tile_x});
    assign at_y0 = (origin_y == {2'b00, tile_y});
    assign at_y1 = (origin_y_next == {3'b000, tile_y});

    // ------------------------------------------------------------------------
    // Fit and needed quadrants
    // ------------------------------------------------------------------------

    wire spill_x;
    wire spill_y;
    wire fit_x;
    wire fit_y;

    assign spill_x = tile_edge[0] & ~mask[0];
    assign spill_y = tile_edge[1] & ~mask[1];
    assign fit_x   = at_x0 | (at_x1 & ~spill_x);
    assign fit_y   = at_y0 | (at_y1 & ~spill_y);

    assign fit      = ~in_map | (fit_x & fit_y);
    assign relative = {at_y1, at_x1};

    wire [1:0] tile_p00;
    wire [1:0] tile_p10;
    wire [1:0] tile_p01;
    wire [1:0] tile_p11;

    assign tile_p00 = {at_y1, at_x1};
    assign tile_p10 = {at_y1, at_x1 | spill_x};
    assign tile_p01 = {at_y1 | spill_y, at_x1};
    assign tile_p11 = {at_y1 | spill_y, at_x1 | spill_x};

    genvar quadrant;
    generate
        for (quadrant = 0; quadrant < 4; quadrant = quadrant + 1) begin : g_need
            assign need[quadrant] = in_map & (
                  (tile_p00 == quadrant)
                | (tile_p10 == quadrant & ~mask[0])
                | (tile_p01 == quadrant & ~mask[1])
                | (tile_p11 == quadrant & ~mask[0] & ~mask[1]));
        end
    endgenerate

endmodule
