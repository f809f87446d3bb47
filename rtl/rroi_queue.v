// ============================================================================
// rroi_queue.v : sorted ROI queue and pass hand-out
// ============================================================================

module rroi_queue (
    input  wire               clk,
    input  wire               rst,
    input  wire               scan_en,

    input  wire [7:0]         cfg_groups_m1,

    input  wire               setup_valid,
    output wire               setup_ready,
    input  wire [15:0]        roi_tag,
    input  wire signed [29:0] roi_p0x,
    input  wire signed [29:0] roi_p0y,
    input  wire signed [23:0] roi_ux,
    input  wire signed [23:0] roi_uy,
    input  wire signed [23:0] roi_vx,
    input  wire signed [23:0] roi_vy,
    input  wire signed [7:0]  roi_wx,
    input  wire signed [7:0]  roi_wy,
    input  wire signed [7:0]  roi_ex,
    input  wire signed [7:0]  roi_ey,

    output reg                pass_valid,
    input  wire               pass_ready,
    output wire [15:0]        pass_tag,
    output reg  [7:0]         pass_group,
    output wire signed [29:0] pass_p0x,
    output wire signed [29:0] pass_p0y,
    output wire signed [23:0] pass_ux,
    output wire signed [23:0] pass_uy,
    output wire signed [23:0] pass_vx,
    output wire signed [23:0] pass_vy,
    output wire signed [7:0]  pass_wx,
    output wire signed [7:0]  pass_wy,
    output wire [3:0]         pass_span,

    output reg                next_valid,
    output wire signed [7:0]  next_wx,
    output wire signed [7:0]  next_wy,
    output wire [7:0]         next_group,
    output wire [3:0]         next_need,

    output wire               queue_empty
);

    localparam       ENTRIES  = 12;
    localparam       RECORD   = 192;
    localparam       RANK     = 15;
    localparam [3:0] BATCH    = 4'd4;
    localparam [3:0] PATIENCE = 4'd8;

    // Record fields
    localparam TAG_LOW    = 0;
    localparam P0X_LOW    = 16;
    localparam P0Y_LOW    = 46;
    localparam UX_LOW     = 76;
    localparam UY_LOW     = 100;
    localparam VX_LOW     = 124;
    localparam VY_LOW     = 148;
    localparam WINDOW_LOW = 172;
    localparam SPAN_LOW   = 188;

    integer i;
    integer j;
    genvar  e;
    genvar  f;

    // Tile coordinate of the window key, clamped to 0..63
    function [5:0] tile_key;
        input [7:0] origin;
        begin
            if (origin[7]) begin
                tile_key = 6'd0;
            end else if (origin[6]) begin
                tile_key = 6'd63;
            end else begin
                tile_key = origin[5:0];
            end
        end
    endfunction

    // Tiles of the reach past the window origin, 3 standing for 3 or more
    function [1:0] reach_span;
        input [7:0] origin;
        input [7:0] last;
        reg   [7:0] distance;
        begin
            distance = last - origin;
            if (|distance[7:2]) begin
                reach_span = 2'd3;
            end else begin
                reach_span = distance[1:0];
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Entry state
    // ------------------------------------------------------------------------

    reg  [ENTRIES-1:0] entry_valid;
    reg  [ENTRIES-1:0] entry_batch;
    reg  [ENTRIES-1:0] entry_done;
    reg  [3:0]         entry_passed [0:ENTRIES-1];
    wire [RECORD-1:0]  entry_record [0:ENTRIES-1];
    wire [11:0]        entry_key    [0:ENTRIES-1];

    // Lowest free entry
    reg  [ENTRIES-1:0] free_pick;
    reg                free_found;

    always @(*) begin
        free_pick  = {ENTRIES{1'b0}};
        free_found = 1'b0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            if (!entry_valid[i] && !free_found) begin
                free_pick[i] = 1'b1;
                free_found   = 1'b1;
            end
        end
    end

    assign setup_ready = ~&entry_valid;

    wire               write_entry = setup_valid & setup_ready;
    wire [ENTRIES-1:0] entry_write = free_pick & {ENTRIES{write_entry}};

    wire [3:0]        span   = {reach_span(roi_wy, roi_ey), reach_span(roi_wx, roi_ex)};
    wire [RECORD-1:0] record = {span, roi_wy, roi_wx, roi_vy, roi_vx, roi_uy, roi_ux, roi_p0y, roi_p0x, roi_tag};

    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
            reg  [RECORD-1:0] record_q;
            wire              entry_clk;

            rroi_clock_gate u_gate_entry (
                .clk         (clk),
                .enable      (entry_write[e]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                record_q <= record;
            end

            assign entry_record[e] = record_q;
            assign entry_key[e]    = {tile_key(record_q[WINDOW_LOW + 8 +: 8]), tile_key(record_q[WINDOW_LOW +: 8])};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Arrival order
    // ------------------------------------------------------------------------

    // A new entry is younger than every other, valid or not, so each stored
    // pair is set by its later arrival.
    wire [ENTRIES*ENTRIES-1:0] older;

    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : g_row
            for (f = 0; f < ENTRIES; f = f + 1) begin : g_column
                if (e < f) begin : g_stored
                    reg first;

                    always @(posedge clk) begin
                        if (entry_write[f]) begin
                            first <= 1'b1;
                        end else if (entry_write[e]) begin
                            first <= 1'b0;
                        end
                    end

                    assign older[e*ENTRIES+f] = first;
                    assign older[f*ENTRIES+e] = ~first;
                end else if (e == f) begin : g_self
                    assign older[e*ENTRIES+f] = 1'b0;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Batch choice, stage A: snapshot
    // ------------------------------------------------------------------------

    // A choice runs only between batches, so no entry leaves or changes
    // while it runs, and the ranks are read live from the entries.
    reg  [4:0]         choice_step;
    reg                last_known;
    reg  [15:0]        last_window;
    reg  [11:0]        last_key;
    wire               batch_running = |entry_batch;
    wire               choice_start  = ~batch_running & ~|choice_step & |entry_valid;
    wire               batch_start   = choice_step[4];

    always @(posedge clk) begin
        if (rst) begin
            choice_step <= 5'd0;
        end else begin
            choice_step <= {choice_step[3:0], choice_start};
        end
    end

    wire choice_a_clk;

    rroi_clock_gate u_gate_choice_a (
        .clk         (clk),
        .enable      (choice_start),
        .test_enable (scan_en),
        .gated_clk   (choice_a_clk)
    );

    reg  [ENTRIES-1:0] candidate;

    always @(posedge choice_a_clk) begin
        candidate <= entry_valid;
    end

    // Ranks, lowest first
    reg  [RANK-1:0] rank [0:ENTRIES-1];

    always @(*) begin
        for (i = 0; i < ENTRIES; i = i + 1) begin
            if (!candidate[i]) begin
                rank[i] = {RANK{1'b1}};
            end else if (entry_passed[i] >= PATIENCE) begin
                rank[i] = {RANK{1'b0}};
            end else begin
                rank[i] = {1'b1,
                           ~(last_known && entry_record[i][WINDOW_LOW +: 16] == last_window),
                           entry_key[i] < last_key,
                           entry_key[i]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Batch choice, stages B and C: smallest rank
    // ------------------------------------------------------------------------

    reg  [RANK-1:0] pair_min    [0:5];
    reg  [RANK-1:0] quarter_min [0:2];

    always @(*) begin
        for (i = 0; i < 6; i = i + 1) begin
            if (rank[2*i+1] < rank[2*i]) begin
                pair_min[i] = rank[2*i+1];
            end else begin
                pair_min[i] = rank[2*i];
            end
        end
        for (i = 0; i < 3; i = i + 1) begin
            if (pair_min[2*i+1] < pair_min[2*i]) begin
                quarter_min[i] = pair_min[2*i+1];
            end else begin
                quarter_min[i] = pair_min[2*i];
            end
        end
    end

    wire choice_b_clk;

    rroi_clock_gate u_gate_choice_b (
        .clk         (clk),
        .enable      (choice_step[0]),
        .test_enable (scan_en),
        .gated_clk   (choice_b_clk)
    );

    reg  [RANK-1:0] partial_min [0:2];

    always @(posedge choice_b_clk) begin
        for (i = 0; i < 3; i = i + 1) begin
            partial_min[i] <= quarter_min[i];
        end
    end

    wire [RANK-1:0] first_min = (partial_min[1] < partial_min[0]) ? partial_min[1] : partial_min[0];
    wire [RANK-1:0] final_min = (partial_min[2] < first_min) ? partial_min[2] : first_min;

    wire choice_c_clk;

    rroi_clock_gate u_gate_choice_c (
        .clk         (clk),
        .enable      (choice_step[1]),
        .test_enable (scan_en),
        .gated_clk   (choice_c_clk)
    );

    reg  [RANK-1:0] least_rank;

    always @(posedge choice_c_clk) begin
        least_rank <= final_min;
    end

    // ------------------------------------------------------------------------
    // Batch choice, stage D: leading entry
    // ------------------------------------------------------------------------

    reg  [ENTRIES-1:0] at_least;

    always @(*) begin
        for (i = 0; i < ENTRIES; i = i + 1) begin
            at_least[i] = candidate[i] & (rank[i] == least_rank);
        end
    end

    wire [ENTRIES-1:0] leader;

    rroi_queue_oldest #(
        .ENTRIES (ENTRIES)
    ) u_oldest_leader (
        .member (at_least),
        .older  (older),
        .oldest (leader)
    );

    reg  [15:0] leader_window;
    reg  [11:0] leader_key;

    always @(*) begin
        leader_window = 16'd0;
        leader_key    = 12'd0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            leader_window = leader_window | ({16{leader[i]}} & entry_record[i][WINDOW_LOW +: 16]);
            leader_key    = leader_key | ({12{leader[i]}} & entry_key[i]);
        end
    end

    wire choice_d_clk;

    rroi_clock_gate u_gate_choice_d (
        .clk         (clk),
        .enable      (choice_step[2]),
        .test_enable (scan_en),
        .gated_clk   (choice_d_clk)
    );

    reg  [15:0] chosen_window;
    reg  [11:0] chosen_key;

    always @(posedge choice_d_clk) begin
        chosen_window <= leader_window;
        chosen_key    <= leader_key;
    end

    // ------------------------------------------------------------------------
    // Batch choice, stage E: members
    // ------------------------------------------------------------------------

    reg  [ENTRIES-1:0] same_window;
    reg  [ENTRIES-1:0] member;
    reg  [3:0]         ahead;

    always @(*) begin
        for (i = 0; i < ENTRIES; i = i + 1) begin
            same_window[i] = candidate[i] & (entry_record[i][WINDOW_LOW +: 16] == chosen_window);
        end
        for (i = 0; i < ENTRIES; i = i + 1) begin
            ahead = 4'd0;
            for (j = 0; j < ENTRIES; j = j + 1) begin
                ahead = ahead + {3'd0, same_window[j] & older[j*ENTRIES+i]};
            end
            member[i] = same_window[i] & (ahead < BATCH);
        end
    end

    wire choice_e_clk;

    rroi_clock_gate u_gate_choice_e (
        .clk         (clk),
        .enable      (choice_step[3]),
        .test_enable (scan_en),
        .gated_clk   (choice_e_clk)
    );

    reg  [ENTRIES-1:0] batch_members;

    always @(posedge choice_e_clk) begin
        batch_members <= member;
    end

    // ------------------------------------------------------------------------
    // Pass hand-out
    // ------------------------------------------------------------------------

    // Group by group, oldest member first
    reg  [7:0] group;
    reg        next_wide_x;
    reg        next_wide_y;

    wire [ENTRIES-1:0] pending   = batch_start ? batch_members : (entry_batch & ~entry_done);
    wire [7:0]         group_now = batch_start ? 8'd0 : group;
    wire [ENTRIES-1:0] pick;

    rroi_queue_oldest #(
        .ENTRIES (ENTRIES)
    ) u_oldest_pick (
        .member (pending),
        .older  (older),
        .oldest (pick)
    );

    wire               load       = |pending & (~pass_valid | pass_ready);
    wire               group_end  = load & ~|(pending & ~pick);
    wire               last_group = (group_now == cfg_groups_m1);
    wire [ENTRIES-1:0] leaving    = pick & {ENTRIES{load & last_group}};
    wire [ENTRIES-1:0] wide_x;
    wire [ENTRIES-1:0] wide_y;

    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : g_wide
            assign wide_x[e] = |entry_record[e][SPAN_LOW +: 2];
            assign wide_y[e] = |entry_record[e][SPAN_LOW + 2 +: 2];
        end
    endgenerate

    wire [ENTRIES-1:0] batch_base = batch_start ? batch_members : entry_batch;
    wire [ENTRIES-1:0] done_base  = batch_start ? {ENTRIES{1'b0}} : entry_done;
    wire [ENTRIES-1:0] batch_next = batch_base & ~leaving;
    wire [ENTRIES-1:0] done_next  = group_end ? {ENTRIES{1'b0}} : (done_base | (pick & {ENTRIES{load}}));
    wire [7:0]         group_next = group_end ? (last_group ? 8'd0 : group_now + 8'd1) : group_now;

    always @(posedge clk) begin
        if (rst) begin
            entry_valid <= {ENTRIES{1'b0}};
            entry_batch <= {ENTRIES{1'b0}};
            entry_done  <= {ENTRIES{1'b0}};
            group       <= 8'd0;
            next_valid  <= 1'b0;
            next_wide_x <= 1'b0;
            next_wide_y <= 1'b0;
        end else begin
            entry_valid <= (entry_valid & ~leaving) | entry_write;
            entry_batch <= batch_next;
            entry_done  <= done_next;
            group       <= group_next;
            next_valid  <= |(batch_next & ~done_next);
            next_wide_x <= |(batch_next & ~done_next & wide_x);
            next_wide_y <= |(batch_next & ~done_next & wide_y);
        end
    end

    // Passed-over count
    always @(posedge clk) begin
        for (i = 0; i < ENTRIES; i = i + 1) begin
            if (rst || entry_write[i]) begin
                entry_passed[i] <= 4'd0;
            end else if (batch_start && entry_valid[i] && !batch_members[i] && entry_passed[i] < PATIENCE) begin
                entry_passed[i] <= entry_passed[i] + 4'd1;
            end
        end
    end

    // Last window handed out
    always @(posedge clk) begin
        if (rst) begin
            last_known  <= 1'b0;
            last_window <= 16'd0;
            last_key    <= 12'd0;
        end else if (batch_start) begin
            last_known  <= 1'b1;
            last_window <= chosen_window;
            last_key    <= chosen_key;
        end
    end

    // ------------------------------------------------------------------------
    // Pass register
    // ------------------------------------------------------------------------

    reg [RECORD-1:0] pick_record;

    always @(*) begin
        pick_record = {RECORD{1'b0}};
        for (i = 0; i < ENTRIES; i = i + 1) begin
            pick_record = pick_record | ({RECORD{pick[i]}} & entry_record[i]);
        end
    end

    wire pass_clk;

    rroi_clock_gate u_gate_pass (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (pass_clk)
    );

    reg [RECORD-1:0] pass_record;

    always @(posedge pass_clk) begin
        pass_record <= pick_record;
        pass_group  <= group_now;
    end

    always @(posedge clk) begin
        if (rst) begin
            pass_valid <= 1'b0;
        end else if (load) begin
            pass_valid <= 1'b1;
        end else if (pass_ready) begin
            pass_valid <= 1'b0;
        end
    end

    assign pass_tag  = pass_record[TAG_LOW +: 16];
    assign pass_p0x  = pass_record[P0X_LOW +: 30];
    assign pass_p0y  = pass_record[P0Y_LOW +: 30];
    assign pass_ux   = pass_record[UX_LOW +: 24];
    assign pass_uy   = pass_record[UY_LOW +: 24];
    assign pass_vx   = pass_record[VX_LOW +: 24];
    assign pass_vy   = pass_record[VY_LOW +: 24];
    assign pass_wx   = pass_record[WINDOW_LOW +: 8];
    assign pass_wy   = pass_record[WINDOW_LOW + 8 +: 8];
    assign pass_span = pass_record[SPAN_LOW +: 4];

    // The look-ahead is the first pass not yet loaded. It shares the batch
    // window, and the group register already holds its group.
    assign next_wx    = last_window[7:0];
    assign next_wy    = last_window[15:8];
    assign next_group = group;

    // Quadrants that some waiting pass of the batch reaches
    assign next_need  = {next_wide_x & next_wide_y, next_wide_y, next_wide_x, 1'b1};

    assign queue_empty = ~|entry_valid & ~pass_valid;

endmodule
