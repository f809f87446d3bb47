// ============================================================================
// rroi_queue.v : sorted ROI queue and pass hand-out
// ============================================================================

module rroi_queue (
    input  wire               clk,
    input  wire               rst,
    input  wire               scan_en,

    input  wire [7:0]         cfg_groups_m1,
    input  wire               cfg_invalidate,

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
    output reg  signed [7:0]  next_wx,
    output reg  signed [7:0]  next_wy,
    output reg  [7:0]         next_group,
    output reg  [3:0]         next_need,

    output wire               later_valid,
    output wire signed [7:0]  later_wx,
    output wire signed [7:0]  later_wy,
    output wire [7:0]         later_group,
    output wire [3:0]         later_need,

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

    // Window quadrants that a reach covers, from its spans
    function [3:0] quadrants;
        input [3:0] span;
        reg         wide_x;
        reg         wide_y;
        begin
            wide_x    = |span[1:0];
            wide_y    = |span[3:2];
            quadrants = {wide_x & wide_y, wide_y, wide_x, 1'b1};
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
    wire [3:0]         entry_need   [0:ENTRIES-1];
    wire [ENTRIES-1:0] entry_wide;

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

            assign entry_need[e] = quadrants(record_q[SPAN_LOW +: 4]);

            // A reach of three or more tiles on an axis
            assign entry_wide[e] = record_q[SPAN_LOW + 1] | record_q[SPAN_LOW + 3];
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
    // Choice control
    // ------------------------------------------------------------------------

    // One ranking pipeline serves two purposes. Between batches it forms the
    // next batch, from the committed window when there is one. In the
    // running batch's last group it ranks the entries outside the batch and
    // commits the window of the first, once per batch.
    reg  [4:0]         choice_step;
    reg                choice_commit;
    reg                choice_committed;
    reg                batch_formed;
    reg                commit_tried;
    reg                committed_valid;
    reg  [15:0]        committed_window;
    reg  [11:0]        committed_key;
    reg  [3:0]         committed_need;
    reg                last_known;
    reg  [15:0]        last_window;
    reg  [11:0]        last_key;
    reg  [7:0]         group;
    wire               batch_start;

    wire               batch_running = |entry_batch;
    wire               choice_idle   = ~|choice_step;
    wire               form_start    = ~batch_running & ~batch_formed & choice_idle & |entry_valid;
    wire               commit_due    = batch_running & (group == cfg_groups_m1) & ~commit_tried & choice_idle;
    wire               commit_start  = commit_due & |(entry_valid & ~entry_batch);
    wire               choice_start  = form_start | commit_start;
    wire               commit_done   = choice_step[4] & choice_commit;

    always @(posedge clk) begin
        if (rst) begin
            choice_step <= 5'd0;
        end else begin
            choice_step <= {choice_step[3:0], choice_start};
        end
    end

    // ------------------------------------------------------------------------
    // Choice, stage A: snapshot
    // ------------------------------------------------------------------------

    // No entry of the snapshot leaves or changes while the ranking runs, so
    // the ranks are read live from the entries. Entries of the running batch
    // are left out of a commit.
    wire choice_a_clk;

    rroi_clock_gate u_gate_choice_a (
        .clk         (clk),
        .enable      (choice_start),
        .test_enable (scan_en),
        .gated_clk   (choice_a_clk)
    );

    reg  [ENTRIES-1:0] candidate;

    always @(posedge choice_a_clk) begin
        candidate        <= entry_valid & ~(entry_batch & {ENTRIES{commit_start}});
        choice_commit    <= commit_start;
        choice_committed <= committed_valid & ~commit_start;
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
    // Choice, stages B and C: smallest rank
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
    // Choice, stage D: leading entry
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

    // A batch formed after a commit takes the committed window and ignores
    // the ranking, which then only sets the timing.
    always @(posedge choice_d_clk) begin
        chosen_window <= choice_committed ? committed_window : leader_window;
        chosen_key    <= choice_committed ? committed_key : leader_key;
    end

    // ------------------------------------------------------------------------
    // Choice, stage E: members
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

    // Window quadrants that the members' reaches cover
    reg [3:0] members_need;
    reg       members_wide;

    always @(*) begin
        members_need = 4'd0;
        members_wide = 1'b0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            members_need = members_need | ({4{batch_members[i]}} & entry_need[i]);
            members_wide = members_wide | (batch_members[i] & entry_wide[i]);
        end
    end

    // ------------------------------------------------------------------------
    // Commit of the next batch
    // ------------------------------------------------------------------------

    // The committed window stays until the batch formed from it starts, so
    // it is offered as the later window through the running batch's last
    // group.
    always @(posedge clk) begin
        if (rst) begin
            commit_tried    <= 1'b0;
            committed_valid <= 1'b0;
        end else if (cfg_invalidate | batch_start) begin
            commit_tried    <= 1'b0;
            committed_valid <= 1'b0;
        end else begin
            commit_tried    <= commit_tried | commit_due;
            committed_valid <= committed_valid | commit_done;
        end
    end

    wire commit_clk;

    // The window and need are reset because the tracker compares them
    // while they are not valid.
    rroi_clock_gate u_gate_commit (
        .clk         (clk),
        .enable      (commit_done | rst),
        .test_enable (scan_en),
        .gated_clk   (commit_clk)
    );

    always @(posedge commit_clk) begin
        if (rst) begin
            committed_window <= 16'd0;
            committed_need   <= 4'd0;
        end else begin
            committed_window <= chosen_window;
            committed_need   <= members_need;
        end
    end

    always @(posedge commit_clk) begin
        committed_key <= chosen_key;
    end

    // ------------------------------------------------------------------------
    // Batch start
    // ------------------------------------------------------------------------

    // The members are known from the last stage of the ranking on, and the
    // batch starts when its first pass is handed out.
    wire pass_free = ~pass_valid | pass_ready;
    wire formed    = batch_formed;

    assign batch_start = formed & pass_free;

    always @(posedge clk) begin
        if (rst) begin
            batch_formed <= 1'b0;
        end else begin
            batch_formed <= (formed & ~pass_free) | (choice_step[3] & ~choice_commit);
        end
    end

    // ------------------------------------------------------------------------
    // Pass hand-out
    // ------------------------------------------------------------------------

    // Group by group, oldest member first. A formed batch offers its first
    // pass until the pass register is free, which keeps pass_ready out of
    // the choice.
    wire [ENTRIES-1:0] pending   = formed ? batch_members : (entry_batch & ~entry_done);
    wire [7:0]         group_now = formed ? 8'd0 : group;
    wire [ENTRIES-1:0] pick;

    rroi_queue_oldest #(
        .ENTRIES (ENTRIES)
    ) u_oldest_pick (
        .member (pending),
        .older  (older),
        .oldest (pick)
    );

    wire               load       = |pending & pass_free;
    wire               group_end  = load & ~|(pending & ~pick);
    wire               last_group = (group_now == cfg_groups_m1);
    wire [ENTRIES-1:0] leaving    = pick & {ENTRIES{load & last_group}};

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
        end else begin
            entry_valid <= (entry_valid & ~leaving) | entry_write;
            entry_batch <= batch_next;
            entry_done  <= done_next;
            group       <= group_next;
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

    // Running batch
    reg [3:0] batch_need;
    reg       batch_wide;
    reg [3:0] first_need;
    reg [3:0] pick_need;

    always @(posedge clk) begin
        if (rst) begin
            last_known <= 1'b0;
        end else if (batch_start) begin
            last_known <= 1'b1;
        end
    end

    wire batch_clk;

    rroi_clock_gate u_gate_batch (
        .clk         (clk),
        .enable      (batch_start | rst),
        .test_enable (scan_en),
        .gated_clk   (batch_clk)
    );

    always @(posedge batch_clk) begin
        if (rst) begin
            last_window <= 16'd0;
            last_key    <= 12'd0;
            batch_need  <= 4'd0;
        end else begin
            last_window <= chosen_window;
            last_key    <= chosen_key;
            batch_need  <= members_need;
        end
    end

    always @(posedge batch_clk) begin
        batch_wide <= members_wide;
        first_need <= pick_need;
    end

    // ------------------------------------------------------------------------
    // Next pass
    // ------------------------------------------------------------------------

    // The pass handed out after the one in the pass register: a waiting pass
    // of the running batch, else the first pass of a formed batch. Its need
    // is found for both outcomes of the hand-out and selected by it.
    wire [ENTRIES-1:0] waiting  = batch_next & ~done_next;
    wire               upcoming = |waiting | (formed & ~batch_start);
    wire [ENTRIES-1:0] rest     = pending & ~pick;
    wire [ENTRIES-1:0] second;
    reg  [3:0]         second_need;
    wire [3:0]         load_need;

    rroi_queue_oldest #(
        .ENTRIES (ENTRIES)
    ) u_oldest_second (
        .member (rest),
        .older  (older),
        .oldest (second)
    );

    always @(*) begin
        pick_need   = 4'd0;
        second_need = 4'd0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            pick_need   = pick_need | ({4{pick[i]}} & entry_need[i]);
            second_need = second_need | ({4{second[i]}} & entry_need[i]);
        end
    end

    // After the last pass of a group the batch's first member comes again.
    assign load_need = |rest ? second_need : (batch_start ? pick_need : first_need);

    always @(posedge clk) begin
        if (rst) begin
            next_valid <= 1'b0;
        end else begin
            next_valid <= upcoming;
        end
    end

    always @(posedge clk) begin
        next_wx    <= formed ? chosen_window[7:0] : last_window[7:0];
        next_wy    <= formed ? chosen_window[15:8] : last_window[15:8];
        next_group <= group_next;
        next_need  <= load ? load_need : pick_need;
    end

    // ------------------------------------------------------------------------
    // Later window
    // ------------------------------------------------------------------------

    // The running batch in its next group, else the window committed during
    // it, in group 0. Withheld while the batch has a reach of three tiles.
    wire further_group = (pass_group != cfg_groups_m1);

    assign later_valid = pass_valid & ~batch_wide & (further_group | committed_valid);
    assign later_wx    = further_group ? last_window[7:0] : committed_window[7:0];
    assign later_wy    = further_group ? last_window[15:8] : committed_window[15:8];
    assign later_group = further_group ? pass_group + 8'd1 : 8'd0;
    assign later_need  = further_group ? batch_need : committed_need;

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
        .enable      (load | rst),
        .test_enable (scan_en),
        .gated_clk   (pass_clk)
    );

    reg [RECORD-1:0] pass_record;

    always @(posedge pass_clk) begin
        pass_record <= pick_record;
    end

    always @(posedge pass_clk) begin
        if (rst) begin
            pass_group <= 8'd0;
        end else begin
            pass_group <= group_now;
        end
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

    assign queue_empty = ~|entry_valid & ~pass_valid;

endmodule
