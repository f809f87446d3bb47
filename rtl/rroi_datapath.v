// ============================================================================
// rroi_datapath.v : banks, crossbar, lanes, bin sums and output
// ============================================================================

module rroi_datapath #(
    parameter CHANNELS = 8
) (
    input  wire                       clk,
    input  wire                       rst,
    input  wire                       scan_en,

    input  wire [7:0]                 bank_ce,
    input  wire [7:0]                 bank_we,
    input  wire [63:0]                bank_addr,
    input  wire [8*8*CHANNELS-1:0]    bank_wdata,

    input  wire [1:0]                 rd_valid,
    input  wire [23:0]                rd_sel,
    input  wire [7:0]                 rd_zero,
    input  wire [11:0]                rd_fx,
    input  wire [11:0]                rd_fy,
    input  wire [11:0]                rd_bin,
    input  wire [1:0]                 rd_last,
    input  wire [1:0]                 rd_err,
    input  wire [15:0]                rd_tag,
    input  wire [7:0]                 rd_group,

    output wire                       bin_tvalid,
    input  wire                       bin_tready,
    output wire [8*CHANNELS-1:0]      bin_tdata,
    output wire [30:0]                bin_tuser,
    output wire                       bin_tlast,

    output wire                       out_almost_full
);

    localparam WORD  = 8 * CHANNELS;
    localparam LANES = 2 * CHANNELS;

    // ------------------------------------------------------------------------
    // Feature banks
    // ------------------------------------------------------------------------

    wire [8*WORD-1:0] bank_rdata;

    genvar n;

    generate
        for (n = 0; n < 8; n = n + 1) begin : g_bank
            rroi_bank u_bank (
                .clk   (clk),
                .ce    (bank_ce[n]),
                .we    (bank_we[n]),
                .addr  (bank_addr[8*n +: 8]),
                .wdata (bank_wdata[WORD*n +: WORD]),
                .rdata (bank_rdata[WORD*n +: WORD])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Crossbar and lanes
    // ------------------------------------------------------------------------

    wire [LANES-1:0]    lane_valid;
    wire [LANES*32-1:0] lane_pixels;
    wire [LANES*6-1:0]  lane_fx;
    wire [LANES*6-1:0]  lane_fy;
    wire [LANES*20-1:0] lane_value;

    rroi_crossbar #(
        .CHANNELS (CHANNELS)
    ) u_crossbar (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .bank_ce     (bank_ce),
        .bank_we     (bank_we),
        .bank_rdata  (bank_rdata),
        .rd_valid    (rd_valid),
        .rd_sel      (rd_sel),
        .rd_zero     (rd_zero),
        .rd_fx       (rd_fx),
        .rd_fy       (rd_fy),
        .lane_valid  (lane_valid),
        .lane_pixels (lane_pixels),
        .lane_fx     (lane_fx),
        .lane_fy     (lane_fy)
    );

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            rroi_lane u_lane (
                .clk     (clk),
                .rst     (rst),
                .scan_en (scan_en),
                .valid   (lane_valid[lane]),
                .pixels  (lane_pixels[32*lane +: 32]),
                .fx      (lane_fx[6*lane +: 6]),
                .fy      (lane_fy[6*lane +: 6]),
                .value   (lane_value[20*lane +: 20])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Bin record, C1 to C5
    // ------------------------------------------------------------------------

    localparam RECORD_STAGES = 4;
    localparam RECORD        = 40;

    wire [1:0]        record_valid [0:RECORD_STAGES];
    wire [RECORD-1:0] record       [0:RECORD_STAGES];

    assign record_valid[0] = rd_valid;
    assign record[0]       = {rd_group, rd_tag, rd_err, rd_last, rd_bin};

    genvar stage;

    generate
        for (stage = 1; stage <= RECORD_STAGES; stage = stage + 1) begin : g_record
            reg [1:0]        valid_q;
            reg [RECORD-1:0] record_q;
            wire             record_clk;

            always @(posedge clk) begin
                if (rst) begin
                    valid_q <= 2'd0;
                end else begin
                    valid_q <= record_valid[stage-1];
                end
            end

            rroi_clock_gate u_gate_record (
                .clk         (clk),
                .enable      (|record_valid[stage-1]),
                .test_enable (scan_en),
                .gated_clk   (record_clk)
            );

            always @(posedge record_clk) begin
                record_q <= record[stage-1];
            end

            assign record_valid[stage] = valid_q;
            assign record[stage]       = record_q;
        end
    endgenerate

    wire [RECORD-1:0] record_c5 = record[RECORD_STAGES];

    // ------------------------------------------------------------------------
    // Bin sums and output
    // ------------------------------------------------------------------------

    wire                sum_valid;
    wire [WORD-1:0]     sum_data;
    wire [30:0]         sum_user;
    wire                sum_last;

    rroi_binsum #(
        .CHANNELS (CHANNELS)
    ) u_binsum (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .sample_valid (record_valid[RECORD_STAGES]),
        .sample_bin   (record_c5[11:0]),
        .sample_last  (record_c5[13:12]),
        .sample_err   (record_c5[15:14]),
        .sample_tag   (record_c5[31:16]),
        .sample_group (record_c5[39:32]),
        .lane_value   (lane_value),
        .sum_valid    (sum_valid),
        .sum_data     (sum_data),
        .sum_user     (sum_user),
        .sum_last     (sum_last)
    );

    rroi_out #(
        .CHANNELS (CHANNELS)
    ) u_out (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .push_valid      (sum_valid),
        .push_data       (sum_data),
        .push_user       (sum_user),
        .push_last       (sum_last),
        .bin_tvalid      (bin_tvalid),
        .bin_tready      (bin_tready),
        .bin_tdata       (bin_tdata),
        .bin_tuser       (bin_tuser),
        .bin_tlast       (bin_tlast),
        .out_almost_full (out_almost_full)
    );

endmodule
