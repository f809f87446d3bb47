// ============================================================================
// rroi_sampler_move.v : window origin on one axis after a move
// ============================================================================

module rroi_sampler_move (
    input  wire [5:0] tile,
    input  wire       spill,
    input  wire [7:0] origin,
    output wire [7:0] moved
);

    wire [8:0] tile_wide;
    wire [8:0] origin_wide;
    wire [8:0] last_needed;
    wire       below;
    wire       above;

    assign tile_wide   = {3'b000, tile};
    assign origin_wide = {origin[7], origin};
    assign last_needed = tile_wide + {8'd0, spill};

    assign below = $signed(tile_wide) < $signed(origin_wide);
    assign above = $signed(last_needed) > $signed(origin_wide + 9'd1);

    assign moved = below ? tile_wide[7:0]
                 : above ? last_needed[7:0] - 8'd1
                 : origin;

endmodule
