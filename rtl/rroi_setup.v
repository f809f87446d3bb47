// ============================================================================
// rroi_setup.v : step vectors, first sample and window of an ROI
// ============================================================================

module rroi_setup (
    input  wire               clk,
    input  wire               rst,
    input  wire               scan_en,

    input  wire               desc_valid,
    output wire               desc_ready,
    input  wire [15:0]        desc_cx,
    input  wire [15:0]        desc_cy,
    input  wire [15:0]        desc_w,
    input  wire [15:0]        desc_h,
    input  wire [8:0]         desc_angle,
    input  wire [15:0]        desc_tag,

    output wire               setup_valid,
    input  wire               setup_ready,
    output reg  [15:0]        roi_tag,
    output reg  signed [29:0] roi_p0x,
    output reg  signed [29:0] roi_p0y,
    output reg  signed [23:0] roi_ux,
    output reg  signed [23:0] roi_uy,
    output reg  signed [23:0] roi_vx,
    output reg  signed [23:0] roi_vy,
    output reg  signed [7:0]  roi_wx,
    output reg  signed [7:0]  roi_wy,
    output reg  signed [7:0]  roi_ex,
    output reg  signed [7:0]  roi_ey,

    output wire               setup_idle
);

    // ------------------------------------------------------------------------
    // Stage flow
    // ------------------------------------------------------------------------

    reg  [5:1] stage_valid;
    reg        product_half;
    wire [5:1] stage_load;
    wire [5:1] stage_fill;

    // Stage 2 shares its multipliers between u in its first cycle and v in
    // its second. The intake accepts at most every other cycle anyway.
    wire product_start = stage_valid[1] & ~product_half & (~stage_valid[2] | stage_load[3]);

    assign stage_load[5] = ~stage_valid[5] | setup_ready;
    assign stage_load[4] = ~stage_valid[4] | stage_load[5];
    assign stage_load[3] = ~stage_valid[3] | stage_load[4];
    assign stage_load[2] = product_half;
    assign stage_load[1] = ~stage_valid[1] | stage_load[2];

    assign stage_fill[1] = stage_load[1] & desc_valid;
    assign stage_fill[2] = product_half;
    assign stage_fill[3] = stage_load[3] & stage_valid[2];
    assign stage_fill[4] = stage_load[4] & stage_valid[3];
    assign stage_fill[5] = stage_load[5] & stage_valid[4];

    always @(posedge clk) begin
        if (rst) begin
            stage_valid  <= 5'd0;
            product_half <= 1'b0;
        end else begin
            stage_valid[1] <= stage_fill[1] | (~stage_load[1] & stage_valid[1]);
            stage_valid[2] <= stage_fill[2] | (~stage_load[3] & stage_valid[2]);
            stage_valid[3] <= stage_fill[3] | (~stage_load[3] & stage_valid[3]);
            stage_valid[4] <= stage_fill[4] | (~stage_load[4] & stage_valid[4]);
            stage_valid[5] <= stage_fill[5] | (~stage_load[5] & stage_valid[5]);
            product_half   <= product_start;
        end
    end

    assign desc_ready  = stage_load[1];
    assign setup_valid = stage_valid[5];
    assign setup_idle  = ~|stage_valid;

    wire [5:1] stage_clk;

    genvar s;

    generate
        for (s = 1; s <= 5; s = s + 1) begin : g_stage_gate
            rroi_clock_gate u_gate (
                .clk         (clk),
                .enable      (stage_fill[s]),
                .test_enable (scan_en),
                .gated_clk   (stage_clk[s])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stage 1: sine, cosine and step lengths
    // ------------------------------------------------------------------------

    wire [1:0]  quadrant = desc_angle[8:7];
    wire [7:0]  fine     = {1'b0, desc_angle[6:0]};
    wire [14:0] direct;
    wire [14:0] mirror;

    rroi_setup_sine u_sine_direct (
        .index (fine),
        .value (direct)
    );

    rroi_setup_sine u_sine_mirror (
        .index (8'd128 - fine),
        .value (mirror)
    );

    wire [15:0] sine_magnitude   = {1'b0, quadrant[0] ? mirror : direct};
    wire [15:0] cosine_magnitude = {1'b0, quadrant[0] ? direct : mirror};
    wire [15:0] sine_negated     = 16'd0 - sine_magnitude;
    wire [15:0] cosine_negated   = 16'd0 - cosine_magnitude;

    wire [15:0] sine        = quadrant[1] ? sine_negated : sine_magnitude;
    wire [15:0] sine_minus  = quadrant[1] ? sine_magnitude : sine_negated;
    wire [15:0] cosine      = (quadrant[1] ^ quadrant[0]) ? cosine_negated : cosine_magnitude;

    // 4681 / 65536 is 1 / 14 to within 0.002 %
    wire [28:0] step_u_product = {13'd0, desc_w} * 29'd4681;
    wire [28:0] step_v_product = {13'd0, desc_h} * 29'd4681;
    wire        unused_step    = &{1'b0, step_u_product[9:0], step_v_product[9:0]};

    reg  [15:0] s1_sine;
    reg  [15:0] s1_sine_minus;
    reg  [15:0] s1_cosine;
    reg  [18:0] s1_step_u;
    reg  [18:0] s1_step_v;
    reg  [15:0] s1_cx;
    reg  [15:0] s1_cy;
    reg  [15:0] s1_tag;

    always @(posedge stage_clk[1]) begin
        s1_sine       <= sine;
        s1_sine_minus <= sine_minus;
        s1_cosine     <= cosine;
        s1_step_u     <= step_u_product[28:10];
        s1_step_v     <= step_v_product[28:10];
        s1_cx         <= desc_cx;
        s1_cy         <= desc_cy;
        s1_tag        <= desc_tag;
    end

    // ------------------------------------------------------------------------
    // Stage 2: partial products, u then v
    // ------------------------------------------------------------------------

    // Each 19 x 16 product is split at bit 10 of the step length. The low
    // half is shifted down before the halves are added, which keeps the
    // floor exact because the high half is a multiple of 1024.
    wire [18:0] step         = product_half ? s1_step_v : s1_step_u;
    wire [15:0] trig_x       = product_half ? s1_sine_minus : s1_cosine;
    wire [15:0] trig_y       = product_half ? s1_cosine : s1_sine;

    wire signed [10:0] step_low  = $signed({1'b0, step[9:0]});
    wire signed [9:0]  step_high = $signed({1'b0, step[18:10]});
    wire signed [15:0] factor_x  = $signed(trig_x);
    wire signed [15:0] factor_y  = $signed(trig_y);

    wire signed [26:0] x_low  = step_low * factor_x;
    wire signed [26:0] y_low  = step_low * factor_y;
    wire signed [25:0] x_high = step_high * factor_x;
    wire signed [25:0] y_high = step_high * factor_y;

    // Magnitudes stay below 1023 * 16384 and 292 * 16384
    wire unused_product_sign = &{1'b0, x_low[26:25], y_low[26:25], x_high[25:24], y_high[25:24]};
    wire unused_product_low  = &{1'b0, x_low[9:0], y_low[9:0]};

    wire product_clk;

    rroi_clock_gate u_gate_product (
        .clk         (clk),
        .enable      (product_start),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    reg  [14:0] s2_ux_low;
    reg  [14:0] s2_uy_low;
    reg  [14:0] s2_vx_low;
    reg  [14:0] s2_vy_low;
    reg  [23:0] s2_ux_high;
    reg  [23:0] s2_uy_high;
    reg  [23:0] s2_vx_high;
    reg  [23:0] s2_vy_high;
    reg  [15:0] s2_cx;
    reg  [15:0] s2_cy;
    reg  [15:0] s2_tag;

    always @(posedge product_clk) begin
        s2_ux_low  <= x_low[24:10];
        s2_uy_low  <= y_low[24:10];
        s2_ux_high <= x_high[23:0];
        s2_uy_high <= y_high[23:0];
    end

    always @(posedge stage_clk[2]) begin
        s2_vx_low  <= x_low[24:10];
        s2_vy_low  <= y_low[24:10];
        s2_vx_high <= x_high[23:0];
        s2_vy_high <= y_high[23:0];
        s2_cx      <= s1_cx;
        s2_cy      <= s1_cy;
        s2_tag     <= s1_tag;
    end

    // ------------------------------------------------------------------------
    // Stage 3: step vectors
    // ------------------------------------------------------------------------

    wire [23:0] ux_low_shifted = {{9{s2_ux_low[14]}}, s2_ux_low};
    wire [23:0] uy_low_shifted = {{9{s2_uy_low[14]}}, s2_uy_low};
    wire [23:0] vx_low_shifted = {{9{s2_vx_low[14]}}, s2_vx_low};
    wire [23:0] vy_low_shifted = {{9{s2_vy_low[14]}}, s2_vy_low};

    reg  [23:0] s3_ux;
    reg  [23:0] s3_uy;
    reg  [23:0] s3_vx;
    reg  [23:0] s3_vy;
    reg  [15:0] s3_cx;
    reg  [15:0] s3_cy;
    reg  [15:0] s3_tag;

    always @(posedge stage_clk[3]) begin
        s3_ux  <= s2_ux_high + ux_low_shifted;
        s3_uy  <= s2_uy_high + uy_low_shifted;
        s3_vx  <= s2_vx_high + vx_low_shifted;
        s3_vy  <= s2_vy_high + vy_low_shifted;
        s3_cx  <= s2_cx;
        s3_cy  <= s2_cy;
        s3_tag <= s2_tag;
    end

    // ------------------------------------------------------------------------
    // Stage 4: corner offsets
    // ------------------------------------------------------------------------

    wire [27:0] ux_wide = {{4{s3_ux[23]}}, s3_ux};
    wire [27:0] uy_wide = {{4{s3_uy[23]}}, s3_uy};
    wire [27:0] vx_wide = {{4{s3_vx[23]}}, s3_vx};
    wire [27:0] vy_wide = {{4{s3_vy[23]}}, s3_vy};

    // The lowest corner takes each step vector only where it is negative,
    // so the window needs no comparison of the four corners.
    wire [27:0] ux_negative = s3_ux[23] ? ux_wide : 28'd0;
    wire [27:0] uy_negative = s3_uy[23] ? uy_wide : 28'd0;
    wire [27:0] vx_negative = s3_vx[23] ? vx_wide : 28'd0;
    wire [27:0] vy_negative = s3_vy[23] ? vy_wide : 28'd0;
    wire [27:0] ux_positive = s3_ux[23] ? 28'd0 : ux_wide;
    wire [27:0] uy_positive = s3_uy[23] ? 28'd0 : uy_wide;
    wire [27:0] vx_positive = s3_vx[23] ? 28'd0 : vx_wide;
    wire [27:0] vy_positive = s3_vy[23] ? 28'd0 : vy_wide;

    wire [27:0] span_x      = ux_wide * 28'd13 + vx_wide * 28'd13;
    wire [27:0] span_y      = uy_wide * 28'd13 + vy_wide * 28'd13;
    wire        unused_span = &{1'b0, span_x[0], span_y[0]};

    reg  [26:0] s4_half_x;
    reg  [26:0] s4_half_y;
    reg  [27:0] s4_low_x;
    reg  [27:0] s4_low_y;
    reg  [27:0] s4_far_x;
    reg  [27:0] s4_far_y;
    reg  [23:0] s4_ux;
    reg  [23:0] s4_uy;
    reg  [23:0] s4_vx;
    reg  [23:0] s4_vy;
    reg  [15:0] s4_cx;
    reg  [15:0] s4_cy;
    reg  [15:0] s4_tag;

    always @(posedge stage_clk[4]) begin
        s4_half_x <= span_x[27:1];
        s4_half_y <= span_y[27:1];
        s4_low_x  <= ux_negative * 28'd13 + vx_negative * 28'd13;
        s4_low_y  <= uy_negative * 28'd13 + vy_negative * 28'd13;
        s4_far_x  <= ux_positive * 28'd13 + vx_positive * 28'd13;
        s4_far_y  <= uy_positive * 28'd13 + vy_positive * 28'd13;
        s4_ux     <= s3_ux;
        s4_uy     <= s3_uy;
        s4_vx     <= s3_vx;
        s4_vy     <= s3_vy;
        s4_cx     <= s3_cx;
        s4_cy     <= s3_cy;
        s4_tag    <= s3_tag;
    end

    // ------------------------------------------------------------------------
    // Stage 5: first sample, window origin and reach end
    // ------------------------------------------------------------------------

    wire [29:0] centre_x  = {4'd0, s4_cx, 10'd0};
    wire [29:0] centre_y  = {4'd0, s4_cy, 10'd0};
    wire [29:0] half_x    = {{3{s4_half_x[26]}}, s4_half_x};
    wire [29:0] half_y    = {{3{s4_half_y[26]}}, s4_half_y};
    wire [29:0] low_x     = {{2{s4_low_x[27]}}, s4_low_x};
    wire [29:0] low_y     = {{2{s4_low_y[27]}}, s4_low_y};
    wire [29:0] corner_x  = centre_x - half_x + low_x;
    wire [29:0] corner_y  = centre_y - half_y + low_y;
    wire        unused_corner = &{1'b0, corner_x[29:28], corner_x[19:0], corner_y[29:28], corner_y[19:0]};

    // The reach ends one pixel past the floor of the far corner, so one
    // whole pixel is added before the tile is taken.
    wire [29:0] far_x      = {{2{s4_far_x[27]}}, s4_far_x};
    wire [29:0] far_y      = {{2{s4_far_y[27]}}, s4_far_y};
    wire [29:0] end_x      = centre_x - half_x + far_x + 30'h10000;
    wire [29:0] end_y      = centre_y - half_y + far_y + 30'h10000;
    wire        unused_end = &{1'b0, end_x[29:28], end_x[19:0], end_y[29:28], end_y[19:0]};

    always @(posedge stage_clk[5]) begin
        roi_p0x <= centre_x - half_x;
        roi_p0y <= centre_y - half_y;
        roi_wx  <= corner_x[27:20];
        roi_wy  <= corner_y[27:20];
        roi_ex  <= end_x[27:20];
        roi_ey  <= end_y[27:20];
        roi_ux  <= s4_ux;
        roi_uy  <= s4_uy;
        roi_vx  <= s4_vx;
        roi_vy  <= s4_vy;
        roi_tag <= s4_tag;
    end

endmodule
