// ============================================================================
// rroi_crossbar.v : bank word to lane pixel steering
// ============================================================================

module rroi_crossbar #(
    parameter CHANNELS = 8
) (
    input  wire                        clk,
    input  wire                        rst,
    input  wire                        scan_en,

    input  wire [7:0]                  bank_ce,
    input  wire [7:0]                  bank_we,
    input  wire [8*8*CHANNELS-1:0]     bank_rdata,

    input  wire [1:0]                  rd_valid,
    input  wire [23:0]                 rd_sel,
    input  wire [7:0]                  rd_zero,
    input  wire [11:0]                 rd_fx,
    input  wire [11:0]                 rd_fy,

    output wire [2*CHANNELS-1:0]       lane_valid,
    output wire [2*CHANNELS*32-1:0]    lane_pixels,
    output wire [2*CHANNELS*6-1:0]     lane_fx,
    output wire [2*CHANNELS*6-1:0]     lane_fy
);

    localparam WORD  = 8 * CHANNELS;
    localparam LANES = 2 * CHANNELS;

    // ------------------------------------------------------------------------
    // C1: read flags and sample control
    // ------------------------------------------------------------------------

    reg [7:0]  read_c2;
    reg [1:0]  valid_c2;
    reg [23:0] sel_c2;
    reg [7:0]  zero_c2;
    reg [11:0] fx_c2;
    reg [11:0] fy_c2;

    wire control_clk_c2;

    // Read flags and valids
    always @(posedge clk) begin
        if (rst) begin
            read_c2  <= 8'd0;
            valid_c2 <= 2'd0;
        end else begin
            read_c2  <= bank_ce & ~bank_we;
            valid_c2 <= rd_valid;
        end
    end

    rroi_clock_gate u_gate_control_c2 (
        .clk         (clk),
        .enable      (|rd_valid),
        .test_enable (scan_en),
        .gated_clk   (control_clk_c2)
    );

    // Raw selects and fractions
    always @(posedge control_clk_c2) begin
        sel_c2  <= rd_sel;
        zero_c2 <= rd_zero;
        fx_c2   <= rd_fx;
        fy_c2   <= rd_fy;
    end

    // ------------------------------------------------------------------------
    // C2: bank words and one-hot pixel selects
    // ------------------------------------------------------------------------

    // A masked pixel decodes to an empty select and reads as zero in C3
    reg [63:0] select_next;

    integer pixel;
    integer bank;

    always @(*) begin
        for (pixel = 0; pixel < 8; pixel = pixel + 1) begin
            for (bank = 0; bank < 8; bank = bank + 1) begin
                select_next[8*pixel+bank] = ~zero_c2[pixel] && (sel_c2[3*pixel +: 3] == bank[2:0]);
            end
        end
    end

    wire [WORD-1:0] word_c3 [0:7];
    reg  [1:0]      valid_c3;
    reg  [63:0]     select_c3;
    reg  [11:0]     fx_c3;
    reg  [11:0]     fy_c3;

    wire control_clk_c3;

    genvar n;

    // Bank words, loaded after reads only
    generate
        for (n = 0; n < 8; n = n + 1) begin : g_bank_word
            reg  [WORD-1:0] word_q;
            wire            word_clk;

            rroi_clock_gate u_gate_word (
                .clk         (clk),
                .enable      (read_c2[n]),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk) begin
                word_q <= bank_rdata[WORD*n +: WORD];
            end

            assign word_c3[n] = word_q;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            valid_c3 <= 2'd0;
        end else begin
            valid_c3 <= valid_c2;
        end
    end

    rroi_clock_gate u_gate_control_c3 (
        .clk         (clk),
        .enable      (|valid_c2),
        .test_enable (scan_en),
        .gated_clk   (control_clk_c3)
    );

    always @(posedge control_clk_c3) begin
        select_c3 <= select_next;
        fx_c3     <= fx_c2;
        fy_c3     <= fy_c2;
    end

    // ------------------------------------------------------------------------
    // C3: pixel steering to lane registers
    // ------------------------------------------------------------------------

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            localparam SAMPLE  = lane / CHANNELS;
            localparam CHANNEL = lane % CHANNELS;

            reg  [31:0] pixels_next;
            reg         valid_c4;
            reg  [31:0] pixels_c4;
            reg  [5:0]  fx_c4;
            reg  [5:0]  fy_c4;
            wire        lane_clk;

            integer p;
            integer b;

            // Eight-way AND-OR per pixel
            always @(*) begin
                pixels_next = 32'd0;
                for (p = 0; p < 4; p = p + 1) begin
                    for (b = 0; b < 8; b = b + 1) begin
                        pixels_next[8*p +: 8] = pixels_next[8*p +: 8]
                                              | ({8{select_c3[8*(4*SAMPLE+p)+b]}} & word_c3[b][8*CHANNEL +: 8]);
                    end
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    valid_c4 <= 1'b0;
                end else begin
                    valid_c4 <= valid_c3[SAMPLE];
                end
            end

            rroi_clock_gate u_gate_lane (
                .clk         (clk),
                .enable      (valid_c3[SAMPLE]),
                .test_enable (scan_en),
                .gated_clk   (lane_clk)
            );

            // Every lane keeps a fraction copy to spare C4 the 16-lane fan-out
            always @(posedge lane_clk) begin
                pixels_c4 <= pixels_next;
                fx_c4     <= fx_c3[6*SAMPLE +: 6];
                fy_c4     <= fy_c3[6*SAMPLE +: 6];
            end

            assign lane_valid[lane]           = valid_c4;
            assign lane_pixels[32*lane +: 32] = pixels_c4;
            assign lane_fx[6*lane +: 6]       = fx_c4;
            assign lane_fy[6*lane +: 6]       = fy_c4;
        end
    endgenerate

endmodule
