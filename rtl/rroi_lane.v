// ============================================================================
// rroi_lane.v : bilinear interpolation of one channel sample
// ============================================================================

module rroi_lane (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        valid,
    input  wire [31:0] pixels,
    input  wire [5:0]  fx,
    input  wire [5:0]  fy,

    output wire [19:0] value
);

    // ------------------------------------------------------------------------
    // C4: column step
    // ------------------------------------------------------------------------

    // Quad pixels
    wire signed [7:0] pixel00 = pixels[7:0];
    wire signed [7:0] pixel10 = pixels[15:8];
    wire signed [7:0] pixel01 = pixels[23:16];
    wire signed [7:0] pixel11 = pixels[31:24];

    // Column weights
    wire signed [7:0] weight_right = {2'b00, fx};
    wire signed [7:0] weight_left  = 8'sd64 - weight_right;

    wire signed [13:0] top_next    = (pixel00 * weight_left) + (pixel10 * weight_right);
    wire signed [13:0] bottom_next = (pixel01 * weight_left) + (pixel11 * weight_right);

    reg               valid_c5;
    reg signed [13:0] top_c5;
    reg signed [13:0] bottom_c5;
    reg        [5:0]  fy_c5;

    wire column_clk;

    always @(posedge clk) begin
        if (rst) begin
            valid_c5 <= 1'b0;
        end else begin
            valid_c5 <= valid;
        end
    end

    rroi_clock_gate u_gate_column (
        .clk         (clk),
        .enable      (valid),
        .test_enable (scan_en),
        .gated_clk   (column_clk)
    );

    always @(posedge column_clk) begin
        top_c5    <= top_next;
        bottom_c5 <= bottom_next;
        fy_c5     <= fy;
    end

    // ------------------------------------------------------------------------
    // C5: row step
    // ------------------------------------------------------------------------

    // Row weights
    wire signed [7:0]  weight_down = {2'b00, fy_c5};
    wire signed [7:0]  weight_up   = 8'sd64 - weight_down;
    wire signed [19:0] row_next    = (top_c5 * weight_up) + (bottom_c5 * weight_down);

    reg [19:0] value_c6;

    wire row_clk;

    rroi_clock_gate u_gate_row (
        .clk         (clk),
        .enable      (valid_c5),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    always @(posedge row_clk) begin
        value_c6 <= row_next;
    end

    assign value = value_c6;

endmodule
