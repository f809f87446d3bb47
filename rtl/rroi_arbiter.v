// ============================================================================
// rroi_arbiter.v : one-cycle quad grant and bank commands
// ============================================================================

module rroi_arbiter (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,
    input  wire          out_almost_full,

    input  wire [7:0]    quad_pending,
    input  wire [7:0]    quad_fit,
    input  wire [31:0]   quad_need,
    input  wire [15:0]   quad_relative,
    input  wire [7:0]    quad_in_map,
    input  wire [15:0]   quad_mask,
    input  wire [15:0]   quad_tile_edge,
    input  wire [31:0]   quad_read,
    input  wire [31:0]   quad_high,
    input  wire [15:0]   quad_x_odd,
    input  wire [15:0]   quad_x_even,
    input  wire [23:0]   quad_y_odd,
    input  wire [23:0]   quad_y_even,
    input  wire [15:0]   quad_parity,
    input  wire [47:0]   quad_fx,
    input  wire [47:0]   quad_fy,
    input  wire [5:0]    conflict_first,
    input  wire [15:0]   conflict_cross,
    input  wire [5:0]    first_bin,
    input  wire [5:0]    second_bin,
    input  wire          window_ok,
    input  wire [15:0]   run_tag,
    input  wire [7:0]    run_group,
    input  wire          sampler_idle,
    output wire [7:0]    grant_taken,
    output wire          grant_shift,

    input  wire [11:0]   win_slot,
    input  wire [3:0]    win_ready,
    input  wire [3:0]    win_err,
    input  wire          tiles_idle,

    input  wire [7:0]    fill_valid,
    input  wire [63:0]   fill_addr,
    input  wire [511:0]  fill_data,
    input  wire [7:0]    fill_urgent,
    output wire [7:0]    fill_pop,

    output reg  [7:0]    bank_ce,
    output reg  [7:0]    bank_we,
    output reg  [63:0]   bank_addr,
    output wire [511:0]  bank_wdata,

    output reg  [1:0]    rd_valid,
    output reg  [23:0]   rd_sel,
    output reg  [7:0]    rd_zero,
    output reg  [11:0]   rd_fx,
    output reg  [11:0]   rd_fy,
    output reg  [11:0]   rd_bin,
    output reg  [1:0]    rd_last,
    output reg  [1:0]    rd_err,
    output reg  [15:0]   rd_tag,
    output reg  [7:0]    rd_group,

    output wire          grant_idle
);

    // ------------------------------------------------------------------------
    // Position terms
    // ------------------------------------------------------------------------

    wire [7:0]   reserved_banks;
    wire [7:0]   eligible;
    wire [63:0]  uses;
    wire [511:0] address;
    wire [95:0]  select;
    wire [31:0]  zero;
    wire [7:0]   error;

    assign reserved_banks = fill_valid & fill_urgent;

    genvar position;
    generate
        for (position = 0; position < 8; position = position + 1) begin : g_quad
            rroi_arbiter_quad u_quad (
                .pending        (quad_pending[position]),
                .fit            (quad_fit[position]),
                .need           (quad_need[position*4 +: 4]),
                .relative       (quad_relative[position*2 +: 2]),
                .in_map         (quad_in_map[position]),
                .mask           (quad_mask[position*2 +: 2]),
                .tile_edge      (quad_tile_edge[position*2 +: 2]),
                .read           (quad_read[position*4 +: 4]),
                .high           (quad_high[position*4 +: 4]),
                .x_odd          (quad_x_odd[position*2 +: 2]),
                .x_even         (quad_x_even[position*2 +: 2]),
                .y_odd          (quad_y_odd[position*3 +: 3]),
                .y_even         (quad_y_even[position*3 +: 3]),
                .parity         (quad_parity[position*2 +: 2]),
                .win_slot       (win_slot),
                .win_ready      (win_ready),
                .win_err        (win_err),
                .reserved_banks (reserved_banks),
                .eligible       (eligible[position]),
                .uses           (uses[position*8 +: 8]),
                .address        (address[position*64 +: 64]),
                .select         (select[position*12 +: 12]),
                .zero           (zero[position*4 +: 4]),
                .error          (error[position])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // First quad
    // ------------------------------------------------------------------------

    wire [3:0] pending_first;
    wire [3:0] oldest;
    wire       one_left;
    wire       two_left;
    wire       grant_a;

    assign pending_first = quad_pending[3:0];

    assign oldest[0] = pending_first[0];
    assign oldest[1] = pending_first[1] & ~pending_first[0];
    assign oldest[2] = pending_first[2] & ~|pending_first[1:0];
    assign oldest[3] = pending_first[3] & ~|pending_first[2:0];

    assign one_left = (pending_first == 4'b0001) | (pending_first == 4'b0010)
                    | (pending_first == 4'b0100) | (pending_first == 4'b1000);
    assign two_left = (pending_first == 4'b0011) | (pending_first == 4'b0101)
                    | (pending_first == 4'b1001) | (pending_first == 4'b0110)
                    | (pending_first == 4'b1010) | (pending_first == 4'b1100);

    assign grant_a = window_ok & ~out_almost_full & |(oldest & eligible[3:0]);

    // ------------------------------------------------------------------------
    // Partner quad
    // ------------------------------------------------------------------------

    // A partner never takes the last open quad of the younger bin, so bins
    // finish in order and at most one finishes in a cycle.
    wire [7:0] blocked;
    wire [7:0] last_second;
    wire [7:0] candidate;
    wire [7:0] partner;
    wire       grant_b;

    assign blocked[0] = 1'b0;
    assign blocked[1] = oldest[0] & conflict_first[0];
    assign blocked[2] = (oldest[0] & conflict_first[1]) | (oldest[1] & conflict_first[3]);
    assign blocked[3] = (oldest[0] & conflict_first[2]) | (oldest[1] & conflict_first[4])
                      | (oldest[2] & conflict_first[5]);

    assign last_second[3:0] = 4'b0000;

    genvar younger;
    generate
        for (younger = 0; younger < 4; younger = younger + 1) begin : g_cross
            assign blocked[younger + 4] = (oldest[0] & conflict_cross[0*4 + younger])
                                        | (oldest[1] & conflict_cross[1*4 + younger])
                                        | (oldest[2] & conflict_cross[2*4 + younger])
                                        | (oldest[3] & conflict_cross[3*4 + younger]);
            assign last_second[younger + 4] = quad_pending[younger + 4]
                                            & ~|(quad_pending[7:4] & ~(4'b0001 << younger));
        end
    endgenerate

    assign candidate = eligible & ~{4'b0000, oldest} & ~blocked & ~last_second;

    assign partner[0] = candidate[0];
    assign partner[1] = candidate[1] & ~candidate[0];
    assign partner[2] = candidate[2] & ~|candidate[1:0];
    assign partner[3] = candidate[3] & ~|candidate[2:0];
    assign partner[4] = candidate[4] & ~|candidate[3:0];
    assign partner[5] = candidate[5] & ~|candidate[4:0];
    assign partner[6] = candidate[6] & ~|candidate[5:0];
    assign partner[7] = candidate[7] & ~|candidate[6:0];

    assign grant_b = grant_a & |candidate;

    // ------------------------------------------------------------------------
    // Window update
    // ------------------------------------------------------------------------

    wire partner_first;

    assign partner_first = |candidate[3:0];

    assign grant_taken = ({4'b0000, oldest} & {8{grant_a}}) | (partner & {8{grant_b}});
    assign grant_shift = grant_a & (one_left | (two_left & partner_first));

    // ------------------------------------------------------------------------
    // Bank commands
    // ------------------------------------------------------------------------

    // Two quads on one bank read the same word, because any other case is a
    // conflict, so their addresses are merged with an OR.
    wire [7:0]  read_bank;
    wire [63:0] read_addr;
    wire        address_clk;
    wire        window_active;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            wire       uses_a;
            wire       uses_b;
            wire [7:0] address_a;
            wire [7:0] address_b;
            wire       wdata_clk;
            reg  [63:0] wdata;

            assign uses_a = (oldest[0] & uses[0*8 + bank]) | (oldest[1] & uses[1*8 + bank])
                          | (oldest[2] & uses[2*8 + bank]) | (oldest[3] & uses[3*8 + bank]);
            assign uses_b = (partner[0] & uses[0*8 + bank]) | (partner[1] & uses[1*8 + bank])
                          | (partner[2] & uses[2*8 + bank]) | (partner[3] & uses[3*8 + bank])
                          | (partner[4] & uses[4*8 + bank]) | (partner[5] & uses[5*8 + bank])
                          | (partner[6] & uses[6*8 + bank]) | (partner[7] & uses[7*8 + bank]);

            assign address_a = ({8{oldest[0]}} & address[0*64 + bank*8 +: 8])
                             | ({8{oldest[1]}} & address[1*64 + bank*8 +: 8])
                             | ({8{oldest[2]}} & address[2*64 + bank*8 +: 8])
                             | ({8{oldest[3]}} & address[3*64 + bank*8 +: 8]);
            assign address_b = ({8{partner[0]}} & address[0*64 + bank*8 +: 8])
                             | ({8{partner[1]}} & address[1*64 + bank*8 +: 8])
                             | ({8{partner[2]}} & address[2*64 + bank*8 +: 8])
                             | ({8{partner[3]}} & address[3*64 + bank*8 +: 8])
                             | ({8{partner[4]}} & address[4*64 + bank*8 +: 8])
                             | ({8{partner[5]}} & address[5*64 + bank*8 +: 8])
                             | ({8{partner[6]}} & address[6*64 + bank*8 +: 8])
                             | ({8{partner[7]}} & address[7*64 + bank*8 +: 8]);

            assign read_bank[bank]          = grant_a & (uses_a | uses_b);
            assign read_addr[bank*8 +: 8]   = address_a | address_b;

            rroi_clock_gate u_gate_wdata (
                .clk         (clk),
                .enable      (fill_valid[bank]),
                .test_enable (scan_en),
                .gated_clk   (wdata_clk)
            );

            always @(posedge wdata_clk) begin
                wdata <= fill_data[bank*64 +: 64];
            end

            assign bank_wdata[bank*64 +: 64] = wdata;
        end
    endgenerate

    // An urgent fill has kept every quad off its bank, so it always writes.
    assign fill_pop = fill_valid & ~read_bank;

    // Enables and write enables
    always @(posedge clk) begin
        if (rst) begin
            bank_ce <= 8'd0;
            bank_we <= 8'd0;
        end else begin
            bank_ce <= read_bank | fill_valid;
            bank_we <= fill_pop;
        end
    end

    assign window_active = window_ok & |pending_first;

    rroi_clock_gate u_gate_address (
        .clk         (clk),
        .enable      (window_active | |fill_valid),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    // Addresses
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_address
            always @(posedge address_clk) begin
                if (read_bank[bank]) begin
                    bank_addr[bank*8 +: 8] <= read_addr[bank*8 +: 8];
                end else begin
                    bank_addr[bank*8 +: 8] <= fill_addr[bank*8 +: 8];
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read records
    // ------------------------------------------------------------------------

    wire [11:0] select_a;
    wire [11:0] select_b;
    wire [3:0]  zero_a;
    wire [3:0]  zero_b;
    wire [5:0]  fx_a;
    wire [5:0]  fx_b;
    wire [5:0]  fy_a;
    wire [5:0]  fy_b;
    wire        error_a;
    wire        error_b;
    wire        record_clk;

    assign select_a = ({12{oldest[0]}} & select[0*12 +: 12]) | ({12{oldest[1]}} & select[1*12 +: 12])
                    | ({12{oldest[2]}} & select[2*12 +: 12]) | ({12{oldest[3]}} & select[3*12 +: 12]);
    assign zero_a   = ({4{oldest[0]}} & zero[0*4 +: 4]) | ({4{oldest[1]}} & zero[1*4 +: 4])
                    | ({4{oldest[2]}} & zero[2*4 +: 4]) | ({4{oldest[3]}} & zero[3*4 +: 4]);
    assign fx_a     = ({6{oldest[0]}} & quad_fx[0*6 +: 6]) | ({6{oldest[1]}} & quad_fx[1*6 +: 6])
                    | ({6{oldest[2]}} & quad_fx[2*6 +: 6]) | ({6{oldest[3]}} & quad_fx[3*6 +: 6]);
    assign fy_a     = ({6{oldest[0]}} & quad_fy[0*6 +: 6]) | ({6{oldest[1]}} & quad_fy[1*6 +: 6])
                    | ({6{oldest[2]}} & quad_fy[2*6 +: 6]) | ({6{oldest[3]}} & quad_fy[3*6 +: 6]);
    assign error_a  = |(oldest & error[3:0]);

    generate
        genvar bit_index;
        for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1) begin : g_select_b
            assign select_b[bit_index] = |(partner & {select[7*12 + bit_index], select[6*12 + bit_index],
                                                      select[5*12 + bit_index], select[4*12 + bit_index],
                                                      select[3*12 + bit_index], select[2*12 + bit_index],
                                                      select[1*12 + bit_index], select[0*12 + bit_index]});
        end
        for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin : g_fraction_b
            assign fx_b[bit_index] = |(partner & {quad_fx[7*6 + bit_index], quad_fx[6*6 + bit_index],
                                                  quad_fx[5*6 + bit_index], quad_fx[4*6 + bit_index],
                                                  quad_fx[3*6 + bit_index], quad_fx[2*6 + bit_index],
                                                  quad_fx[1*6 + bit_index], quad_fx[0*6 + bit_index]});
            assign fy_b[bit_index] = |(partner & {quad_fy[7*6 + bit_index], quad_fy[6*6 + bit_index],
                                                  quad_fy[5*6 + bit_index], quad_fy[4*6 + bit_index],
                                                  quad_fy[3*6 + bit_index], quad_fy[2*6 + bit_index],
                                                  quad_fy[1*6 + bit_index], quad_fy[0*6 + bit_index]});
        end
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_zero_b
            assign zero_b[bit_index] = |(partner & {zero[7*4 + bit_index], zero[6*4 + bit_index],
                                                    zero[5*4 + bit_index], zero[4*4 + bit_index],
                                                    zero[3*4 + bit_index], zero[2*4 + bit_index],
                                                    zero[1*4 + bit_index], zero[0*4 + bit_index]});
        end
    endgenerate

    assign error_b = |(partner & error);

    always @(posedge clk) begin
        if (rst) begin
            rd_valid <= 2'b00;
        end else begin
            rd_valid <= {grant_b, grant_a};
        end
    end

    rroi_clock_gate u_gate_record (
        .clk         (clk),
        .enable      (grant_a),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always @(posedge record_clk) begin
        rd_sel  <= {select_b, select_a};
        rd_zero <= {zero_b, zero_a};
        rd_fx   <= {fx_b, fx_a};
        rd_fy   <= {fy_b, fy_a};
        rd_bin  <= {partner_first ? first_bin : second_bin, first_bin};
        rd_last <= {two_left & partner_first, one_left};
        rd_err  <= {error_b, error_a};
    end

    always @(posedge clk) begin
        rd_tag   <= run_tag;
        rd_group <= run_group;
    end

    // ------------------------------------------------------------------------
    // Idle
    // ------------------------------------------------------------------------

    assign grant_idle = sampler_idle & tiles_idle & ~|rd_valid & ~|bank_ce;

endmodule
