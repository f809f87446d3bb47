// ============================================================================
// rroi_binsum.v : bin sums, rounding and INT8 results
// ============================================================================

module rroi_binsum #(
    parameter CHANNELS = 8
) (
    input  wire                      clk,
    input  wire                      rst,
    input  wire                      scan_en,

    input  wire [1:0]                sample_valid,
    input  wire [11:0]               sample_bin,
    input  wire [1:0]                sample_last,
    input  wire [1:0]                sample_err,
    input  wire [15:0]               sample_tag,
    input  wire [7:0]                sample_group,
    input  wire [2*CHANNELS*20-1:0]  lane_value,

    output wire                      sum_valid,
    output wire [8*CHANNELS-1:0]     sum_data,
    output wire [30:0]               sum_user,
    output wire                      sum_last
);

    localparam LAST_BIN = 6'd48;

    // ------------------------------------------------------------------------
    // C5: sample control decode
    // ------------------------------------------------------------------------

    // Bin parity selects the accumulator, because bins n and n+1 can be open together
    wire [1:0] take_a_next;
    wire [1:0] take_b_next;
    wire [1:0] close_next;

    assign take_a_next[0] = sample_valid[0] & ~sample_bin[0];
    assign take_a_next[1] = sample_valid[0] &  sample_bin[0];
    assign take_b_next[0] = sample_valid[1] & ~sample_bin[6];
    assign take_b_next[1] = sample_valid[1] &  sample_bin[6];

    assign close_next[0] = (take_a_next[0] & sample_last[0]) | (take_b_next[0] & sample_last[1]);
    assign close_next[1] = (take_a_next[1] & sample_last[0]) | (take_b_next[1] & sample_last[1]);

    reg [1:0]  take_a;
    reg [1:0]  take_b;
    reg [1:0]  close;
    reg [1:0]  err_take;
    reg [5:0]  close_bin;
    reg [15:0] close_tag;
    reg [7:0]  close_group;

    wire control_clk;

    always @(posedge clk) begin
        if (rst) begin
            take_a <= 2'd0;
            take_b <= 2'd0;
            close  <= 2'd0;
        end else begin
            take_a <= take_a_next;
            take_b <= take_b_next;
            close  <= close_next;
        end
    end

    always @(posedge clk) begin
        err_take[0] <= (take_a_next[0] & sample_err[0]) | (take_b_next[0] & sample_err[1]);
        err_take[1] <= (take_a_next[1] & sample_err[0]) | (take_b_next[1] & sample_err[1]);
    end

    rroi_clock_gate u_gate_control (
        .clk         (clk),
        .enable      (|sample_valid),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always @(posedge control_clk) begin
        close_bin   <= (sample_valid[0] & sample_last[0]) ? sample_bin[5:0] : sample_bin[11:6];
        close_tag   <= sample_tag;
        close_group <= sample_group;
    end

    // ------------------------------------------------------------------------
    // C6: accumulate by bin parity
    // ------------------------------------------------------------------------

    // A closed accumulator reads as zero until its next bin starts
    reg  [1:0] open;
    reg  [1:0] err_open;
    wire [1:0] err_sum;

    assign err_sum[0] = (open[0] & err_open[0]) | err_take[0];
    assign err_sum[1] = (open[1] & err_open[1]) | err_take[1];

    wire [2*CHANNELS*22-1:0] bin_sum;

    genvar q;
    genvar c;

    generate
        for (q = 0; q < 2; q = q + 1) begin : g_parity
            wire accumulate = (take_a[q] | take_b[q]) & ~close[q];
            wire accumulator_clk;

            always @(posedge clk) begin
                if (rst) begin
                    open[q] <= 1'b0;
                end else if (take_a[q] | take_b[q]) begin
                    open[q] <= ~close[q];
                end
            end

            always @(posedge clk) begin
                if (accumulate) begin
                    err_open[q] <= err_sum[q];
                end
            end

            rroi_clock_gate u_gate_accumulator (
                .clk         (clk),
                .enable      (accumulate),
                .test_enable (scan_en),
                .gated_clk   (accumulator_clk)
            );

            // Sum per channel
            for (c = 0; c < CHANNELS; c = c + 1) begin : g_channel
                wire [19:0] value_a = lane_value[20*c +: 20];
                wire [19:0] value_b = lane_value[20*(CHANNELS+c) +: 20];
                reg  [21:0] accumulator;

                wire [21:0] sum = ({22{open[q]}}   & accumulator)
                                + ({22{take_a[q]}} & {{2{value_a[19]}}, value_a})
                                + ({22{take_b[q]}} & {{2{value_b[19]}}, value_b});

                always @(posedge accumulator_clk) begin
                    accumulator <= sum;
                end

                assign bin_sum[22*(CHANNELS*q+c) +: 22] = sum;
            end
        end
    endgenerate

    // Closed bin
    wire close_odd = close[1];
    wire close_any = close[0] | close[1];

    reg                   valid_c7;
    reg [CHANNELS*22-1:0] total_c7;
    reg                   err_c7;
    reg [5:0]             bin_c7;
    reg [15:0]            tag_c7;
    reg [7:0]             group_c7;

    wire total_clk;

    always @(posedge clk) begin
        if (rst) begin
            valid_c7 <= 1'b0;
        end else begin
            valid_c7 <= close_any;
        end
    end

    rroi_clock_gate u_gate_total (
        .clk         (clk),
        .enable      (close_any),
        .test_enable (scan_en),
        .gated_clk   (total_clk)
    );

    always @(posedge total_clk) begin
        total_c7 <= close_odd ? bin_sum[CHANNELS*22 +: CHANNELS*22] : bin_sum[0 +: CHANNELS*22];
        err_c7   <= close_odd ? err_sum[1] : err_sum[0];
        bin_c7   <= close_bin;
        tag_c7   <= close_tag;
        group_c7 <= close_group;
    end

    // ------------------------------------------------------------------------
    // C7: round half to even
    // ------------------------------------------------------------------------

    // The sum of four samples lies in -128 * 2^14 to 127 * 2^14, and rounding
    // never carries past 127. No saturation logic is needed.
    reg [8*CHANNELS-1:0] rounded;
    reg [21:0]           total;

    integer channel;

    always @(*) begin
        for (channel = 0; channel < CHANNELS; channel = channel + 1) begin
            total                   = total_c7[22*channel +: 22];
            rounded[8*channel +: 8] = total[21:14] + {7'd0, total[13] & (total[14] | (|total[12:0]))};
        end
    end

    // Result registers
    reg                  valid_c8;
    reg [8*CHANNELS-1:0] data_c8;
    reg [30:0]           user_c8;
    reg                  last_c8;

    wire result_clk;

    always @(posedge clk) begin
        if (rst) begin
            valid_c8 <= 1'b0;
        end else begin
            valid_c8 <= valid_c7;
        end
    end

    rroi_clock_gate u_gate_result (
        .clk         (clk),
        .enable      (valid_c7),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        data_c8 <= rounded;
        user_c8 <= {err_c7, bin_c7, group_c7, tag_c7};
        last_c8 <= (bin_c7 == LAST_BIN);
    end

    assign sum_valid = valid_c8;
    assign sum_data  = data_c8;
    assign sum_user  = user_c8;
    assign sum_last  = last_c8;

endmodule
