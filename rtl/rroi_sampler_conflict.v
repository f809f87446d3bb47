// ============================================================================
// rroi_sampler_conflict.v : bank conflict between two quads
// ============================================================================

module rroi_sampler_conflict (
    input  wire [3:0] read_a,
    input  wire [3:0] high_a,
    input  wire [2:0] x_odd_a,
    input  wire [2:0] x_even_a,
    input  wire [3:0] y_odd_a,
    input  wire [3:0] y_even_a,
    input  wire [3:0] read_b,
    input  wire [3:0] high_b,
    input  wire [2:0] x_odd_b,
    input  wire [2:0] x_even_b,
    input  wire [3:0] y_odd_b,
    input  wire [3:0] y_even_b,
    output wire       conflict
);

    // Both quads lie in one 2x2-tile window whenever the conflict matters, so
    // bit 4 of the pixel coordinate stands for the tile and thus the slot.
    wire [3:0] class_conflict;

    genvar class_index;
    generate
        for (class_index = 0; class_index < 4; class_index = class_index + 1) begin : g_class
            wire [2:0] word_x_a;
            wire [3:0] word_y_a;
            wire [2:0] word_x_b;
            wire [3:0] word_y_b;
            wire       same_bank;
            wire       same_word;

            assign word_x_a = class_index[0] ? x_odd_a : x_even_a;
            assign word_y_a = class_index[1] ? y_odd_a : y_even_a;
            assign word_x_b = class_index[0] ? x_odd_b : x_even_b;
            assign word_y_b = class_index[1] ? y_odd_b : y_even_b;

            assign same_bank = (high_a[class_index] == high_b[class_index]);
            assign same_word = (word_x_a == word_x_b) & (word_y_a == word_y_b);

            assign class_conflict[class_index] = read_a[class_index] & read_b[class_index] & same_bank & ~same_word;
        end
    endgenerate

    assign conflict = |class_conflict;

endmodule
