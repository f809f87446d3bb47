// ============================================================================
// rroi_sampler.v : sample walk and two-bin quad window
// ============================================================================

module rroi_sampler (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire [9:0]   cfg_width_m1,
    input  wire [9:0]   cfg_height_m1,

    input  wire         pass_valid,
    output wire         pass_ready,
    input  wire [15:0]  pass_tag,
    input  wire [7:0]   pass_group,
    input  wire [29:0]  pass_p0x,
    input  wire [29:0]  pass_p0y,
    input  wire [23:0]  pass_ux,
    input  wire [23:0]  pass_uy,
    input  wire [23:0]  pass_vx,
    input  wire [23:0]  pass_vy,
    input  wire [7:0]   pass_wx,
    input  wire [7:0]   pass_wy,
    input  wire [3:0]   pass_span,

    output wire         win_req_valid,
    output wire [7:0]   win_req_x,
    output wire [7:0]   win_req_y,
    output wire [7:0]   win_req_group,
    output wire [7:0]   win_req_reach_x,
    output wire [7:0]   win_req_reach_y,
    output wire [3:0]   win_req_span,
    input  wire         win_valid,
    input  wire [7:0]   win_x,
    input  wire [7:0]   win_y,
    input  wire [7:0]   win_group,

    output wire [7:0]   quad_pending,
    output wire [7:0]   quad_fit,
    output wire [31:0]  quad_need,
    output wire [15:0]  quad_relative,
    output wire [7:0]   quad_in_map,
    output wire [15:0]  quad_mask,
    output wire [15:0]  quad_tile_edge,
    output wire [31:0]  quad_read,
    output wire [31:0]  quad_high,
    output wire [15:0]  quad_x_odd,
    output wire [15:0]  quad_x_even,
    output wire [23:0]  quad_y_odd,
    output wire [23:0]  quad_y_even,
    output wire [15:0]  quad_parity,
    output wire [47:0]  quad_fx,
    output wire [47:0]  quad_fy,
    output wire [5:0]   conflict_first,
    output wire [15:0]  conflict_cross,
    output wire [5:0]   first_bin,
    output wire [5:0]   second_bin,
    output wire         window_ok,
    output wire [15:0]  run_tag,
    output wire [7:0]   run_group,
    output wire         sampler_idle,

    input  wire [7:0]   grant_taken,
    input  wire         grant_shift
);

    // ------------------------------------------------------------------------
    // Quad record layout
    // ------------------------------------------------------------------------

    localparam FIELD_X      = 0;
    localparam FIELD_Y      = 10;
    localparam FIELD_X_EVEN = 20;
    localparam FIELD_Y_EVEN = 24;
    localparam FIELD_IN_MAP = 28;
    localparam FIELD_MASK   = 29;
    localparam FIELD_EDGE   = 31;
    localparam FIELD_READ   = 33;
    localparam FIELD_HIGH   = 37;
    localparam FIELD_FX     = 41;
    localparam FIELD_FY     = 47;
    localparam QUAD_BITS    = 53;

    localparam LAST_BIN    = 6'd48;
    localparam LAST_COLUMN = 3'd6;

    // ------------------------------------------------------------------------
    // Pass control
    // ------------------------------------------------------------------------

    reg        running;
    reg        walk_active;
    reg        point_valid;
    reg        stage_valid;
    reg  [7:0] pending;
    wire       start;
    wire       pass_done;

    assign start     = pass_valid & ~running;
    assign pass_done = running & ~walk_active & ~point_valid & ~stage_valid & ~|pending;

    always @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
        end else begin
            running <= start | (running & ~pass_done);
        end
    end

    // The pass stays offered while it runs and is popped once its last quad
    // has been granted, so the look-ahead window on next_* is the following pass.
    assign pass_ready   = pass_done;
    assign sampler_idle = ~running;

    // ------------------------------------------------------------------------
    // Pass registers
    // ------------------------------------------------------------------------

    wire        pass_clk;
    reg  [15:0] tag;
    reg  [7:0]  group;
    reg  [23:0] step_u_x;
    reg  [23:0] step_u_y;
    reg  [23:0] step_v_x;
    reg  [23:0] step_v_y;
    reg  [7:0]  reach_x;
    reg  [7:0]  reach_y;
    reg  [3:0]  reach_span;
    wire [29:0] step_ux;
    wire [29:0] step_uy;
    wire [29:0] step_vx;
    wire [29:0] step_vy;

    rroi_clock_gate u_gate_pass (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (pass_clk)
    );

    always @(posedge pass_clk) begin
        tag        <= pass_tag;
        group      <= pass_group;
        step_u_x   <= pass_ux;
        step_u_y   <= pass_uy;
        step_v_x   <= pass_vx;
        step_v_y   <= pass_vy;
        reach_x    <= pass_wx;
        reach_y    <= pass_wy;
        reach_span <= pass_span;
    end

    assign step_ux = {{6{step_u_x[23]}}, step_u_x};
    assign step_uy = {{6{step_u_y[23]}}, step_u_y};
    assign step_vx = {{6{step_v_x[23]}}, step_v_x};
    assign step_vy = {{6{step_v_y[23]}}, step_v_y};

    assign run_tag   = tag;
    assign run_group = group;

    // ------------------------------------------------------------------------
    // Bin walk
    // ------------------------------------------------------------------------

    wire        walk_load;
    wire        walk_clk;
    wire        stage_load;
    reg  [29:0] walk_x;
    reg  [29:0] walk_y;
    reg  [29:0] row_x;
    reg  [29:0] row_y;
    reg  [2:0]  walk_column;
    reg  [5:0]  walk_bin;
    wire        row_end;
    wire [29:0] next_row_x;
    wire [29:0] next_row_y;

    assign walk_load = walk_active & (~point_valid | stage_load);
    assign row_end   = (walk_column == LAST_COLUMN);

    assign next_row_x = row_x + {step_vx[28:0], 1'b0};
    assign next_row_y = row_y + {step_vy[28:0], 1'b0};

    always @(posedge clk) begin
        if (rst) begin
            walk_active <= 1'b0;
        end else if (start) begin
            walk_active <= 1'b1;
        end else if (walk_load & (walk_bin == LAST_BIN)) begin
            walk_active <= 1'b0;
        end
    end

    rroi_clock_gate u_gate_walk (
        .clk         (clk),
        .enable      (start | walk_load),
        .test_enable (scan_en),
        .gated_clk   (walk_clk)
    );

    always @(posedge walk_clk) begin
        if (start) begin
            walk_x      <= pass_p0x;
            walk_y      <= pass_p0y;
            row_x       <= pass_p0x;
            row_y       <= pass_p0y;
            walk_column <= 3'd0;
            walk_bin    <= 6'd0;
        end else if (row_end) begin
            walk_x      <= next_row_x;
            walk_y      <= next_row_y;
            row_x       <= next_row_x;
            row_y       <= next_row_y;
            walk_column <= 3'd0;
            walk_bin    <= walk_bin + 6'd1;
        end else begin
            walk_x      <= walk_x + {step_ux[28:0], 1'b0};
            walk_y      <= walk_y + {step_uy[28:0], 1'b0};
            walk_column <= walk_column + 3'd1;
            walk_bin    <= walk_bin + 6'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Sample positions
    // ------------------------------------------------------------------------

    wire        point_clk;
    reg  [79:0] point_x;
    reg  [79:0] point_y;
    reg  [5:0]  point_bin;
    wire [19:0] sample_x1;
    wire [19:0] sample_x2;
    wire [19:0] sample_x3;
    wire [19:0] sample_y1;
    wire [19:0] sample_y2;
    wire [19:0] sample_y3;

    // Bits 9:0 of a sum are never kept, so only their carry is formed.
    function [1:0] low_carry;
        input [9:0] first;
        input [9:0] second;
        input [9:0] third;
        reg   [10:0] pair;
        begin
            pair      = {1'b0, first} + {1'b0, second};
            low_carry = {1'b0, pair[10]} + {1'b0, pair[9:0] > ~third};
        end
    endfunction

    assign sample_x1 = walk_x[29:10] + step_ux[29:10] + {18'd0, low_carry(walk_x[9:0], step_ux[9:0], 10'd0)};
    assign sample_x2 = walk_x[29:10] + step_vx[29:10] + {18'd0, low_carry(walk_x[9:0], step_vx[9:0], 10'd0)};
    assign sample_x3 = walk_x[29:10] + step_ux[29:10] + step_vx[29:10]
                     + {18'd0, low_carry(walk_x[9:0], step_ux[9:0], step_vx[9:0])};
    assign sample_y1 = walk_y[29:10] + step_uy[29:10] + {18'd0, low_carry(walk_y[9:0], step_uy[9:0], 10'd0)};
    assign sample_y2 = walk_y[29:10] + step_vy[29:10] + {18'd0, low_carry(walk_y[9:0], step_vy[9:0], 10'd0)};
    assign sample_y3 = walk_y[29:10] + step_uy[29:10] + step_vy[29:10]
                     + {18'd0, low_carry(walk_y[9:0], step_uy[9:0], step_vy[9:0])};

    always @(posedge clk) begin
        if (rst) begin
            point_valid <= 1'b0;
        end else begin
            point_valid <= walk_load | (point_valid & ~stage_load);
        end
    end

    rroi_clock_gate u_gate_point (
        .clk         (clk),
        .enable      (walk_load),
        .test_enable (scan_en),
        .gated_clk   (point_clk)
    );

    always @(posedge point_clk) begin
        point_x   <= {sample_x3, sample_x2, sample_x1, walk_x[29:10]};
        point_y   <= {sample_y3, sample_y2, sample_y1, walk_y[29:10]};
        point_bin <= walk_bin;
    end

    // ------------------------------------------------------------------------
    // Quad fields
    // ------------------------------------------------------------------------

    wire                   shift;
    wire                   stage_clk;
    wire [4*QUAD_BITS-1:0] stage_next;
    reg  [4*QUAD_BITS-1:0] stage_quad;
    reg  [5:0]             stage_bin;

    assign stage_load = point_valid & (shift | ~stage_valid);

    genvar sample;
    generate
        for (sample = 0; sample < 4; sample = sample + 1) begin : g_point
            localparam BASE = sample * QUAD_BITS;

            rroi_sampler_point u_point (
                .x          (point_x[sample*20 +: 20]),
                .y          (point_y[sample*20 +: 20]),
                .width_m1   (cfg_width_m1),
                .height_m1  (cfg_height_m1),
                .pixel_x    (stage_next[BASE+FIELD_X      +: 10]),
                .pixel_y    (stage_next[BASE+FIELD_Y      +: 10]),
                .x_even     (stage_next[BASE+FIELD_X_EVEN +: 4]),
                .y_even     (stage_next[BASE+FIELD_Y_EVEN +: 4]),
                .in_map     (stage_next[BASE+FIELD_IN_MAP]),
                .mask       (stage_next[BASE+FIELD_MASK   +: 2]),
                .tile_edge  (stage_next[BASE+FIELD_EDGE   +: 2]),
                .read       (stage_next[BASE+FIELD_READ   +: 4]),
                .high       (stage_next[BASE+FIELD_HIGH   +: 4]),
                .fraction_x (stage_next[BASE+FIELD_FX     +: 6]),
                .fraction_y (stage_next[BASE+FIELD_FY     +: 6])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= stage_load | (stage_valid & ~shift);
        end
    end

    rroi_clock_gate u_gate_stage (
        .clk         (clk),
        .enable      (stage_load),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk) begin
        stage_quad <= stage_next;
        stage_bin  <= point_bin;
    end

    // ------------------------------------------------------------------------
    // Quad window
    // ------------------------------------------------------------------------

    // Positions 0 to 3 hold the older bin and 4 to 7 the younger one.
    wire                   window_clk;
    reg  [8*QUAD_BITS-1:0] window_quad;
    reg  [5:0]             window_first_bin;
    reg  [5:0]             window_second_bin;
    wire                   empty_shift;

    assign empty_shift = ~|pending[3:0] & (|pending[7:4] | stage_valid);
    assign shift       = grant_shift | empty_shift;

    always @(posedge clk) begin
        if (rst) begin
            pending <= 8'd0;
        end else if (shift) begin
            pending <= {{4{stage_valid}}, pending[7:4] & ~grant_taken[7:4]};
        end else begin
            pending <= pending & ~grant_taken;
        end
    end

    rroi_clock_gate u_gate_window (
        .clk         (clk),
        .enable      (shift),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always @(posedge window_clk) begin
        window_quad       <= {stage_quad, window_quad[8*QUAD_BITS-1:4*QUAD_BITS]};
        window_first_bin  <= window_second_bin;
        window_second_bin <= stage_bin;
    end

    assign quad_pending = pending;
    assign first_bin    = window_first_bin;
    assign second_bin   = window_second_bin;

    // ------------------------------------------------------------------------
    // Window request
    // ------------------------------------------------------------------------

    reg  [7:0]  fit;
    reg  [15:0] relative;
    reg  [31:0] need;
    reg         request_valid;
    reg  [7:0]  request_x;
    reg  [7:0]  request_y;
    reg  [7:0]  request_group;
    reg         recompute;
    reg         window_match;
    wire [3:0]  oldest;
    wire [3:0]  misfit;
    wire        move;
    wire        request_load;
    wire        request_clk;
    wire [5:0]  oldest_tile_x;
    wire [5:0]  oldest_tile_y;
    wire [1:0]  oldest_spill;
    wire [7:0]  moved_x;
    wire [7:0]  moved_y;

    assign oldest[0] = pending[0];
    assign oldest[1] = pending[1] & ~pending[0];
    assign oldest[2] = pending[2] & ~|pending[1:0];
    assign oldest[3] = pending[3] & ~|pending[2:0];

    // Oldest quad outside the window
    assign misfit       = oldest & ~fit[3:0];
    assign move         = running & ~recompute & |misfit;
    assign request_load = start | move;

    assign oldest_tile_x = ({6{oldest[0]}} & window_quad[0*QUAD_BITS+FIELD_X+4 +: 6])
                         | ({6{oldest[1]}} & window_quad[1*QUAD_BITS+FIELD_X+4 +: 6])
                         | ({6{oldest[2]}} & window_quad[2*QUAD_BITS+FIELD_X+4 +: 6])
                         | ({6{oldest[3]}} & window_quad[3*QUAD_BITS+FIELD_X+4 +: 6]);
    assign oldest_tile_y = ({6{oldest[0]}} & window_quad[0*QUAD_BITS+FIELD_Y+4 +: 6])
                         | ({6{oldest[1]}} & window_quad[1*QUAD_BITS+FIELD_Y+4 +: 6])
                         | ({6{oldest[2]}} & window_quad[2*QUAD_BITS+FIELD_Y+4 +: 6])
                         | ({6{oldest[3]}} & window_quad[3*QUAD_BITS+FIELD_Y+4 +: 6]);
    assign oldest_spill  = ({2{oldest[0]}} & window_quad[0*QUAD_BITS+FIELD_EDGE +: 2] & ~window_quad[0*QUAD_BITS+FIELD_MASK +: 2])
                         | ({2{oldest[1]}} & window_quad[1*QUAD_BITS+FIELD_EDGE +: 2] & ~window_quad[1*QUAD_BITS+FIELD_MASK +: 2])
                         | ({2{oldest[2]}} & window_quad[2*QUAD_BITS+FIELD_EDGE +: 2] & ~window_quad[2*QUAD_BITS+FIELD_MASK +: 2])
                         | ({2{oldest[3]}} & window_quad[3*QUAD_BITS+FIELD_EDGE +: 2] & ~window_quad[3*QUAD_BITS+FIELD_MASK +: 2]);

    // A move keeps the old window on an axis where the quad fits, and
    // otherwise shifts it just far enough to take the quad in, so that a
    // reach of three tiles needs two windows and not three.
    rroi_sampler_move u_move_x (
        .tile   (oldest_tile_x),
        .spill  (oldest_spill[0]),
        .origin (request_x),
        .moved  (moved_x)
    );

    rroi_sampler_move u_move_y (
        .tile   (oldest_tile_y),
        .spill  (oldest_spill[1]),
        .origin (request_y),
        .moved  (moved_y)
    );

    always @(posedge clk) begin
        if (rst) begin
            request_valid <= 1'b0;
            recompute     <= 1'b0;
            window_match  <= 1'b0;
        end else begin
            request_valid <= start | (request_valid & ~pass_done);
            recompute     <= move;
            window_match  <= request_valid & ~request_load & ~pass_done & win_valid
                           & (win_x == request_x) & (win_y == request_y) & (win_group == request_group);
        end
    end

    rroi_clock_gate u_gate_request (
        .clk         (clk),
        .enable      (request_load),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        if (start) begin
            request_x     <= pass_wx;
            request_y     <= pass_wy;
            request_group <= pass_group;
        end else begin
            request_x     <= moved_x;
            request_y     <= moved_y;
        end
    end

    assign win_req_valid   = request_valid;
    assign win_req_x       = request_x;
    assign win_req_y       = request_y;
    assign win_req_group   = request_group;
    assign win_req_reach_x = reach_x;
    assign win_req_reach_y = reach_y;
    assign win_req_span    = reach_span;
    assign window_ok       = window_match;

    // ------------------------------------------------------------------------
    // Window residency fields
    // ------------------------------------------------------------------------

    // These follow the requested origin. After a move every position is
    // evaluated again in the recompute cycle, in which nothing is granted.
    wire        need_clk;
    wire [8:0]  origin_x_next;
    wire [8:0]  origin_y_next;
    wire [7:0]  fit_window;
    wire [15:0] relative_window;
    wire [31:0] need_window;
    wire [3:0]  fit_stage;
    wire [7:0]  relative_stage;
    wire [15:0] need_stage;

    assign origin_x_next = {request_x[7], request_x} + 9'd1;
    assign origin_y_next = {request_y[7], request_y} + 9'd1;

    genvar position;
    generate
        for (position = 0; position < 8; position = position + 1) begin : g_window_fit
            localparam BASE = position * QUAD_BITS;

            rroi_sampler_fit u_fit (
                .tile_x        (window_quad[BASE+FIELD_X+4    +: 6]),
                .tile_y        (window_quad[BASE+FIELD_Y+4    +: 6]),
                .in_map        (window_quad[BASE+FIELD_IN_MAP]),
                .mask          (window_quad[BASE+FIELD_MASK   +: 2]),
                .tile_edge     (window_quad[BASE+FIELD_EDGE   +: 2]),
                .origin_x      (request_x),
                .origin_y      (request_y),
                .origin_x_next (origin_x_next),
                .origin_y_next (origin_y_next),
                .fit           (fit_window[position]),
                .relative      (relative_window[position*2 +: 2]),
                .need          (need_window[position*4 +: 4])
            );
        end

        for (sample = 0; sample < 4; sample = sample + 1) begin : g_stage_fit
            localparam BASE = sample * QUAD_BITS;

            rroi_sampler_fit u_fit (
                .tile_x        (stage_quad[BASE+FIELD_X+4     +: 6]),
                .tile_y        (stage_quad[BASE+FIELD_Y+4     +: 6]),
                .in_map        (stage_quad[BASE+FIELD_IN_MAP]),
                .mask          (stage_quad[BASE+FIELD_MASK   +: 2]),
                .tile_edge     (stage_quad[BASE+FIELD_EDGE   +: 2]),
                .origin_x      (request_x),
                .origin_y      (request_y),
                .origin_x_next (origin_x_next),
                .origin_y_next (origin_y_next),
                .fit           (fit_stage[sample]),
                .relative      (relative_stage[sample*2 +: 2]),
                .need          (need_stage[sample*4 +: 4])
            );
        end
    endgenerate

    rroi_clock_gate u_gate_need (
        .clk         (clk),
        .enable      (shift | recompute),
        .test_enable (scan_en),
        .gated_clk   (need_clk)
    );

    always @(posedge need_clk) begin
        if (recompute) begin
            fit      <= fit_window;
            relative <= relative_window;
            need     <= need_window;
        end else begin
            fit      <= {fit_stage, fit[7:4]};
            relative <= {relative_stage, relative[15:8]};
            need     <= {need_stage, need[31:16]};
        end
    end

    // ------------------------------------------------------------------------
    // Conflict matrix
    // ------------------------------------------------------------------------

    // Pairs within one bin are numbered (0,1) (0,2) (0,3) (1,2) (1,3) (2,3),
    // and a pair across the bins as first * 4 + second.
    wire        conflict_clk;
    reg  [5:0]  conflict_older;
    reg  [15:0] conflict_between;
    reg  [5:0]  conflict_younger;
    wire [15:0] conflict_arrival;
    wire [5:0]  conflict_staged;

    genvar older;
    genvar younger;
    generate
        for (older = 0; older < 4; older = older + 1) begin : g_arrival_older
            for (younger = 0; younger < 4; younger = younger + 1) begin : g_arrival_younger
                localparam BASE_A = (older + 4) * QUAD_BITS;
                localparam BASE_B = younger * QUAD_BITS;

                rroi_sampler_conflict u_conflict (
                    .read_a   (window_quad[BASE_A+FIELD_READ   +: 4]),
                    .high_a   (window_quad[BASE_A+FIELD_HIGH   +: 4]),
                    .x_odd_a  (window_quad[BASE_A+FIELD_X+2      +: 3]),
                    .x_even_a (window_quad[BASE_A+FIELD_X_EVEN+1 +: 3]),
                    .y_odd_a  (window_quad[BASE_A+FIELD_Y+1    +: 4]),
                    .y_even_a (window_quad[BASE_A+FIELD_Y_EVEN +: 4]),
                    .read_b   (stage_quad[BASE_B+FIELD_READ    +: 4]),
                    .high_b   (stage_quad[BASE_B+FIELD_HIGH    +: 4]),
                    .x_odd_b  (stage_quad[BASE_B+FIELD_X+2       +: 3]),
                    .x_even_b (stage_quad[BASE_B+FIELD_X_EVEN+1  +: 3]),
                    .y_odd_b  (stage_quad[BASE_B+FIELD_Y+1     +: 4]),
                    .y_even_b (stage_quad[BASE_B+FIELD_Y_EVEN  +: 4]),
                    .conflict (conflict_arrival[older*4 + younger])
                );
            end
        end

        for (older = 0; older < 3; older = older + 1) begin : g_staged_older
            for (younger = older + 1; younger < 4; younger = younger + 1) begin : g_staged_younger
                localparam BASE_A = older * QUAD_BITS;
                localparam BASE_B = younger * QUAD_BITS;
                localparam PAIR   = (older == 0) ? younger - 1 : (older == 1) ? younger + 1 : 5;

                rroi_sampler_conflict u_conflict (
                    .read_a   (stage_quad[BASE_A+FIELD_READ   +: 4]),
                    .high_a   (stage_quad[BASE_A+FIELD_HIGH   +: 4]),
                    .x_odd_a  (stage_quad[BASE_A+FIELD_X+2      +: 3]),
                    .x_even_a (stage_quad[BASE_A+FIELD_X_EVEN+1 +: 3]),
                    .y_odd_a  (stage_quad[BASE_A+FIELD_Y+1    +: 4]),
                    .y_even_a (stage_quad[BASE_A+FIELD_Y_EVEN +: 4]),
                    .read_b   (stage_quad[BASE_B+FIELD_READ   +: 4]),
                    .high_b   (stage_quad[BASE_B+FIELD_HIGH   +: 4]),
                    .x_odd_b  (stage_quad[BASE_B+FIELD_X+2      +: 3]),
                    .x_even_b (stage_quad[BASE_B+FIELD_X_EVEN+1 +: 3]),
                    .y_odd_b  (stage_quad[BASE_B+FIELD_Y+1    +: 4]),
                    .y_even_b (stage_quad[BASE_B+FIELD_Y_EVEN +: 4]),
                    .conflict (conflict_staged[PAIR])
                );
            end
        end
    endgenerate

    rroi_clock_gate u_gate_conflict (
        .clk         (clk),
        .enable      (shift),
        .test_enable (scan_en),
        .gated_clk   (conflict_clk)
    );

    always @(posedge conflict_clk) begin
        conflict_older   <= conflict_younger;
        conflict_between <= conflict_arrival;
        conflict_younger <= conflict_staged;
    end

    assign conflict_first = conflict_older;
    assign conflict_cross = conflict_between;

    // ------------------------------------------------------------------------
    // Quad fields to the arbiter
    // ------------------------------------------------------------------------

    generate
        for (position = 0; position < 8; position = position + 1) begin : g_fields
            localparam BASE = position * QUAD_BITS;

            assign quad_in_map[position]          = window_quad[BASE+FIELD_IN_MAP];
            assign quad_mask[position*2 +: 2]     = window_quad[BASE+FIELD_MASK   +: 2];
            assign quad_tile_edge[position*2 +: 2]    = window_quad[BASE+FIELD_EDGE   +: 2];
            assign quad_read[position*4 +: 4]     = window_quad[BASE+FIELD_READ   +: 4];
            assign quad_high[position*4 +: 4]     = window_quad[BASE+FIELD_HIGH   +: 4];
            assign quad_x_odd[position*2 +: 2]    = window_quad[BASE+FIELD_X+2      +: 2];
            assign quad_x_even[position*2 +: 2]   = window_quad[BASE+FIELD_X_EVEN+1 +: 2];
            assign quad_y_odd[position*3 +: 3]    = window_quad[BASE+FIELD_Y+1      +: 3];
            assign quad_y_even[position*3 +: 3]   = window_quad[BASE+FIELD_Y_EVEN   +: 3];
            assign quad_parity[position*2 +: 2]   = {window_quad[BASE+FIELD_Y], window_quad[BASE+FIELD_X]};
            assign quad_fx[position*6 +: 6]       = window_quad[BASE+FIELD_FX     +: 6];
            assign quad_fy[position*6 +: 6]       = window_quad[BASE+FIELD_FY     +: 6];
        end
    endgenerate

    assign quad_fit      = fit;
    assign quad_relative = relative;
    assign quad_need     = need;

endmodule
