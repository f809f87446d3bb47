// ============================================================================
// rroi_tiles.v : tile slot tags, fetch requests and window residency
// ============================================================================

module rroi_tiles (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire [6:0]   cfg_tiles_x,
    input  wire [6:0]   cfg_tiles_y,
    input  wire         cfg_invalidate,

    input  wire         win_req_valid,
    input  wire [7:0]   win_req_x,
    input  wire [7:0]   win_req_y,
    input  wire [7:0]   win_req_group,
    input  wire [7:0]   win_req_reach_x,
    input  wire [7:0]   win_req_reach_y,
    input  wire [3:0]   win_req_span,
    input  wire         next_valid,
    input  wire [7:0]   next_wx,
    input  wire [7:0]   next_wy,
    input  wire [7:0]   next_group,
    input  wire [3:0]   next_need,
    input  wire         later_valid,
    input  wire [7:0]   later_wx,
    input  wire [7:0]   later_wy,
    input  wire [7:0]   later_group,
    input  wire [3:0]   later_need,

    output reg          win_valid,
    output reg  [7:0]   win_x,
    output reg  [7:0]   win_y,
    output reg  [7:0]   win_group,
    output reg  [11:0]  win_slot,
    output reg  [3:0]   win_ready,
    output reg  [3:0]   win_err,

    output reg          fetch_req_valid,
    input  wire         fetch_req_ready,
    output reg  [2:0]   fetch_req_slot,
    output reg  [7:0]   fetch_req_group,
    output reg  [5:0]   fetch_req_tx,
    output reg  [5:0]   fetch_req_ty,

    input  wire         fill_done,
    input  wire [2:0]   fill_done_slot,
    input  wire         fill_done_err,

    output wire         tiles_idle
);

    // ------------------------------------------------------------------------
    // Slot state
    // ------------------------------------------------------------------------

    reg  [7:0]   filling;
    reg  [7:0]   ready;
    reg  [7:0]   failed;
    reg  [63:0]  tag_group;
    reg  [47:0]  tag_x;
    reg  [47:0]  tag_y;
    wire [7:0]   occupied;

    assign occupied = filling | ready;

    // ------------------------------------------------------------------------
    // Window inputs
    // ------------------------------------------------------------------------

    reg        current_valid;
    reg  [7:0] current_x;
    reg  [7:0] current_y;
    reg  [7:0] current_group;
    reg  [7:0] current_reach_x;
    reg  [7:0] current_reach_y;
    reg  [3:0] current_span;
    reg        ahead_valid;
    reg  [7:0] ahead_x;
    reg  [7:0] ahead_y;
    reg  [7:0] ahead_group;
    reg  [3:0] ahead_need;
    reg        planned_valid;
    reg  [7:0] planned_x;
    reg  [7:0] planned_y;
    reg  [7:0] planned_group;
    reg  [3:0] planned_need;
    reg        inputs_moved;

    always @(posedge clk) begin
        if (rst) begin
            current_valid <= 1'b0;
            ahead_valid   <= 1'b0;
            planned_valid <= 1'b0;
            inputs_moved  <= 1'b1;
        end else begin
            current_valid <= win_req_valid;
            ahead_valid   <= next_valid;
            planned_valid <= later_valid;
            inputs_moved  <= (win_req_valid != current_valid) | (next_valid != ahead_valid)
                           | (win_req_x != current_x) | (win_req_y != current_y) | (win_req_group != current_group)
                           | (next_wx != ahead_x) | (next_wy != ahead_y) | (next_group != ahead_group)
                           | (win_req_reach_x != current_reach_x) | (win_req_reach_y != current_reach_y)
                           | (win_req_span != current_span) | (next_need != ahead_need)
                           | (later_valid != planned_valid) | (later_wx != planned_x) | (later_wy != planned_y)
                           | (later_group != planned_group) | (later_need != planned_need);
        end
    end

    always @(posedge clk) begin
        current_x       <= win_req_x;
        current_y       <= win_req_y;
        current_group   <= win_req_group;
        current_reach_x <= win_req_reach_x;
        current_reach_y <= win_req_reach_y;
        current_span    <= win_req_span;
        ahead_x         <= next_wx;
        ahead_y         <= next_wy;
        ahead_group     <= next_group;
        ahead_need      <= next_need;
        planned_x       <= later_wx;
        planned_y       <= later_wy;
        planned_group   <= later_group;
        planned_need    <= later_need;
    end

    // ------------------------------------------------------------------------
    // Reach of the requested window
    // ------------------------------------------------------------------------

    // Only the quadrants that the pass's bilinear reach covers are fetched.
    // A span of 3 stands for 3 or more tiles and covers all.
    wire [7:0] offset_x;
    wire [7:0] offset_y;
    wire [1:0] reach_column;
    wire [1:0] reach_row;
    wire [3:0] current_need;

    assign offset_x = current_x - current_reach_x;
    assign offset_y = current_y - current_reach_y;

    assign reach_column[0] = (&current_span[1:0]) | (offset_x <= {6'd0, current_span[1:0]});
    assign reach_column[1] = (&current_span[1:0]) | (offset_x < {6'd0, current_span[1:0]});
    assign reach_row[0]    = (&current_span[3:2]) | (offset_y <= {6'd0, current_span[3:2]});
    assign reach_row[1]    = (&current_span[3:2]) | (offset_y < {6'd0, current_span[3:2]});

    assign current_need = {reach_row[1] & reach_column[1], reach_row[1] & reach_column[0],
                           reach_row[0] & reach_column[1], reach_row[0] & reach_column[0]};

    // Tiles of the reach inside the map, since a tile outside counts as held
    wire [2:0] inside_columns;
    wire [2:0] inside_rows;
    wire [4:0] reach_tiles;
    wire       reach_narrow;

    function [2:0] inside_count;
        input [7:0] origin;
        input [1:0] span;
        input [6:0] tiles;
        integer     n;
        reg   [8:0] coordinate;
        begin
            inside_count = 3'd0;
            for (n = 0; n < 4; n = n + 1) begin
                coordinate = {origin[7], origin} + n[8:0];
                if (n[1:0] <= span && !coordinate[8] && coordinate[7:0] < {1'b0, tiles}) begin
                    inside_count = inside_count + 3'd1;
                end
            end
        end
    endfunction

    assign inside_columns = inside_count(current_reach_x, current_span[1:0], cfg_tiles_x);
    assign inside_rows    = inside_count(current_reach_y, current_span[3:2], cfg_tiles_y);
    assign reach_tiles    = current_valid ? {2'b00, inside_columns} * {2'b00, inside_rows} : 5'd0;
    assign reach_narrow   = ~current_valid | (~current_span[1] & ~current_span[3]);

    // ------------------------------------------------------------------------
    // Window tiles
    // ------------------------------------------------------------------------

    // Tiles 0 to 3 belong to the requested window and 4 to 7 to the next
    // pass, each in quadrant order (x, y), (x+1, y), (x, y+1), (x+1, y+1).
    wire [7:0]  tile_open;
    wire [7:0]  tile_wanted;
    wire [7:0]  tile_inside;
    wire [3:0]  ahead_in_reach;
    wire [47:0] tile_x;
    wire [47:0] tile_y;
    wire [63:0] tile_group;
    wire [63:0] tile_match;
    wire [7:0]  tile_present;
    wire [7:0]  tile_missing;

    genvar tile;
    generate
        for (tile = 0; tile < 8; tile = tile + 1) begin : g_tile
            wire [7:0] origin_x;
            wire [7:0] origin_y;
            wire [8:0] coordinate_x;
            wire [8:0] coordinate_y;

            assign origin_x = (tile < 4) ? current_x : ahead_x;
            assign origin_y = (tile < 4) ? current_y : ahead_y;

            assign coordinate_x = {origin_x[7], origin_x} + {8'd0, tile[0]};
            assign coordinate_y = {origin_y[7], origin_y} + {8'd0, tile[1]};

            assign tile_open[tile]         = (tile < 4) ? current_valid : ahead_valid;
            assign tile_wanted[tile]       = (tile < 4) ? current_valid & current_need[tile % 4]
                                                        : ahead_valid & ahead_need[tile % 4];
            assign tile_inside[tile]       = ~coordinate_x[8] & (coordinate_x[7:0] < {1'b0, cfg_tiles_x})
                                           & ~coordinate_y[8] & (coordinate_y[7:0] < {1'b0, cfg_tiles_y});
            assign tile_x[tile*6 +: 6]     = coordinate_x[5:0];
            assign tile_y[tile*6 +: 6]     = coordinate_y[5:0];
            assign tile_group[tile*8 +: 8] = (tile < 4) ? current_group : ahead_group;

            // A next-pass tile inside the current reach is lacked once
            if (tile >= 4) begin : g_ahead
                wire [7:0] reach_offset_x;
                wire [7:0] reach_offset_y;

                assign reach_offset_x         = {2'b00, coordinate_x[5:0]} - current_reach_x;
                assign reach_offset_y         = {2'b00, coordinate_y[5:0]} - current_reach_y;
                assign ahead_in_reach[tile-4] = current_valid & (ahead_group == current_group)
                                              & ~reach_offset_x[7] & ((&current_span[1:0]) | (reach_offset_x <= {6'd0, current_span[1:0]}))
                                              & ~reach_offset_y[7] & ((&current_span[3:2]) | (reach_offset_y <= {6'd0, current_span[3:2]}));
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Tag match
    // ------------------------------------------------------------------------

    genvar slot;
    generate
        for (tile = 0; tile < 8; tile = tile + 1) begin : g_match_tile
            for (slot = 0; slot < 8; slot = slot + 1) begin : g_match_slot
                assign tile_match[tile*8 + slot] = occupied[slot]
                                                 & tile_inside[tile]
                                                 & (tag_group[slot*8 +: 8] == tile_group[tile*8 +: 8])
                                                 & (tag_x[slot*6 +: 6] == tile_x[tile*6 +: 6])
                                                 & (tag_y[slot*6 +: 6] == tile_y[tile*6 +: 6]);
            end
            assign tile_present[tile] = |tile_match[tile*8 +: 8];
            assign tile_missing[tile] = tile_wanted[tile] & tile_inside[tile] & ~tile_present[tile];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Resident tiles of the current reach
    // ------------------------------------------------------------------------

    // A moving window comes back to tiles of its reach that it has left, so
    // these are kept from look-ahead fetches and replaced last.
    wire [7:0] kept;

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_kept
            wire [7:0] offset_column;
            wire [7:0] offset_row;
            wire       column_kept;
            wire       row_kept;

            assign offset_column = {2'b00, tag_x[slot*6 +: 6]} - current_reach_x;
            assign offset_row    = {2'b00, tag_y[slot*6 +: 6]} - current_reach_y;
            assign column_kept   = ~offset_column[7] & ((&current_span[1:0]) | (offset_column <= {6'd0, current_span[1:0]}));
            assign row_kept      = ~offset_row[7] & ((&current_span[3:2]) | (offset_row <= {6'd0, current_span[3:2]}));

            assign kept[slot] = current_valid & occupied[slot] & (tag_group[slot*8 +: 8] == current_group)
                              & column_kept & row_kept;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Fetch choice
    // ------------------------------------------------------------------------

    // Missing tiles of the requested window go first, then those of the next
    // pass. The choice is registered and taken a cycle later. Both windows
    // pin every resident tile of their 2x2 block, reached or not.
    wire [7:0] pinned;
    wire [7:0] pinned_window;
    wire [7:0] fetchable;
    reg        ahead_room;
    reg        settling;

    // The room is registered from the slot states of the cycle before, so
    // it misses a fetch launched in that cycle. Look-ahead tiles therefore
    // wait out the cycle after each launch.
    assign fetchable = {tile_missing[7:4] & {4{ahead_room & ~settling}}, tile_missing[3:0]};
    wire [7:0] chosen;
    wire [7:0] chosen_group;
    wire [5:0] chosen_x;
    wire [5:0] chosen_y;
    reg        wanted_any;
    reg  [7:0] wanted_pinned;
    reg  [7:0] wanted_window;
    reg  [7:0] wanted_kept;
    reg        wanted_current;
    reg  [7:0] wanted_group;
    reg  [5:0] wanted_x;
    reg  [5:0] wanted_y;
    reg  [3:0] wanted_ahead_lack;
    reg  [4:0] wanted_reach_tiles;
    reg        wanted_narrow;

    assign pinned_window = ({8{tile_open[0]}} & tile_match[0*8 +: 8]) | ({8{tile_open[1]}} & tile_match[1*8 +: 8])
                         | ({8{tile_open[2]}} & tile_match[2*8 +: 8]) | ({8{tile_open[3]}} & tile_match[3*8 +: 8]);
    assign pinned        = pinned_window
                         | ({8{tile_open[4]}} & tile_match[4*8 +: 8]) | ({8{tile_open[5]}} & tile_match[5*8 +: 8])
                         | ({8{tile_open[6]}} & tile_match[6*8 +: 8]) | ({8{tile_open[7]}} & tile_match[7*8 +: 8]);

    generate
        for (tile = 0; tile < 8; tile = tile + 1) begin : g_chosen
            if (tile == 0) begin : g_first
                assign chosen[tile] = fetchable[tile];
            end else begin : g_later
                assign chosen[tile] = fetchable[tile] & ~|fetchable[tile-1:0];
            end
        end

        genvar bit_index;
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_chosen_group
            assign chosen_group[bit_index] = |(chosen & {tile_group[7*8 + bit_index], tile_group[6*8 + bit_index],
                                                         tile_group[5*8 + bit_index], tile_group[4*8 + bit_index],
                                                         tile_group[3*8 + bit_index], tile_group[2*8 + bit_index],
                                                         tile_group[1*8 + bit_index], tile_group[0*8 + bit_index]});
        end
        for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin : g_chosen_tile
            assign chosen_x[bit_index] = |(chosen & {tile_x[7*6 + bit_index], tile_x[6*6 + bit_index],
                                                     tile_x[5*6 + bit_index], tile_x[4*6 + bit_index],
                                                     tile_x[3*6 + bit_index], tile_x[2*6 + bit_index],
                                                     tile_x[1*6 + bit_index], tile_x[0*6 + bit_index]});
            assign chosen_y[bit_index] = |(chosen & {tile_y[7*6 + bit_index], tile_y[6*6 + bit_index],
                                                     tile_y[5*6 + bit_index], tile_y[4*6 + bit_index],
                                                     tile_y[3*6 + bit_index], tile_y[2*6 + bit_index],
                                                     tile_y[1*6 + bit_index], tile_y[0*6 + bit_index]});
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            wanted_any <= 1'b0;
        end else begin
            wanted_any <= |fetchable;
        end
    end

    always @(posedge clk) begin
        wanted_pinned      <= pinned;
        wanted_window      <= pinned_window;
        wanted_kept        <= kept;
        wanted_current     <= |tile_missing[3:0];
        wanted_group       <= chosen_group;
        wanted_x           <= chosen_x;
        wanted_y           <= chosen_y;
        wanted_ahead_lack  <= tile_missing[7:4] & ~ahead_in_reach;
        wanted_reach_tiles <= reach_tiles;
        wanted_narrow      <= reach_narrow;
    end

    // ------------------------------------------------------------------------
    // Later window
    // ------------------------------------------------------------------------

    // The later window has its own match and choice registers beside the
    // ones above and joins only at the launch as the last choice, so that
    // the choice path of the first two windows gets no deeper. It pins
    // nothing.
    wire [1:0]  planned_column_inside;
    wire [1:0]  planned_row_inside;
    wire [11:0] planned_column;
    wire [11:0] planned_row;
    wire [3:0]  planned_inside;
    wire [31:0] planned_match;
    wire [3:0]  planned_missing;
    wire [7:0]  planned_needed;
    wire [3:0]  planned_chosen;
    reg         later_room;
    reg         later_any;
    reg  [7:0]  later_needed;
    reg  [7:0]  later_group_chosen;
    reg  [5:0]  later_x_chosen;
    reg  [5:0]  later_y_chosen;

    genvar step;
    generate
        for (step = 0; step < 2; step = step + 1) begin : g_planned_axis
            wire [8:0] coordinate_x;
            wire [8:0] coordinate_y;

            assign coordinate_x = {planned_x[7], planned_x} + step;
            assign coordinate_y = {planned_y[7], planned_y} + step;

            assign planned_column_inside[step] = ~coordinate_x[8] & (coordinate_x[7:0] < {1'b0, cfg_tiles_x});
            assign planned_row_inside[step]    = ~coordinate_y[8] & (coordinate_y[7:0] < {1'b0, cfg_tiles_y});
            assign planned_column[step*6 +: 6] = coordinate_x[5:0];
            assign planned_row[step*6 +: 6]    = coordinate_y[5:0];
        end

        for (slot = 0; slot < 8; slot = slot + 1) begin : g_planned_slot
            wire       group_equal;
            wire [1:0] column_equal;
            wire [1:0] row_equal;

            assign group_equal     = occupied[slot] & (tag_group[slot*8 +: 8] == planned_group);
            assign column_equal[0] = (tag_x[slot*6 +: 6] == planned_column[0 +: 6]);
            assign column_equal[1] = (tag_x[slot*6 +: 6] == planned_column[6 +: 6]);
            assign row_equal[0]    = (tag_y[slot*6 +: 6] == planned_row[0 +: 6]);
            assign row_equal[1]    = (tag_y[slot*6 +: 6] == planned_row[6 +: 6]);

            assign planned_match[0*8 + slot] = group_equal & column_equal[0] & row_equal[0];
            assign planned_match[1*8 + slot] = group_equal & column_equal[1] & row_equal[0];
            assign planned_match[2*8 + slot] = group_equal & column_equal[0] & row_equal[1];
            assign planned_match[3*8 + slot] = group_equal & column_equal[1] & row_equal[1];
        end

        for (tile = 0; tile < 4; tile = tile + 1) begin : g_planned_tile
            wire wanted;

            assign wanted               = planned_valid & planned_need[tile];
            assign planned_inside[tile] = planned_column_inside[tile % 2] & planned_row_inside[tile / 2];
            assign planned_missing[tile] = wanted & planned_inside[tile] & ~|planned_match[tile*8 +: 8];
        end
    endgenerate

    assign planned_needed = ({8{planned_valid & planned_need[0] & planned_inside[0]}} & planned_match[0*8 +: 8])
                          | ({8{planned_valid & planned_need[1] & planned_inside[1]}} & planned_match[1*8 +: 8])
                          | ({8{planned_valid & planned_need[2] & planned_inside[2]}} & planned_match[2*8 +: 8])
                          | ({8{planned_valid & planned_need[3] & planned_inside[3]}} & planned_match[3*8 +: 8]);

    assign planned_chosen = {planned_missing[3] & ~|planned_missing[2:0], planned_missing[2] & ~|planned_missing[1:0],
                             planned_missing[1] & ~planned_missing[0], planned_missing[0]};

    always @(posedge clk) begin
        if (rst) begin
            later_any <= 1'b0;
        end else begin
            later_any <= |planned_missing & later_room & ~settling;
        end
    end

    always @(posedge clk) begin
        later_needed       <= planned_needed;
        later_group_chosen <= planned_group;
        later_x_chosen     <= |(planned_chosen & 4'b1010) ? planned_column[6 +: 6] : planned_column[0 +: 6];
        later_y_chosen     <= |(planned_chosen & 4'b1100) ? planned_row[6 +: 6] : planned_row[0 +: 6];
    end

    // ------------------------------------------------------------------------
    // Room for look-ahead fetches
    // ------------------------------------------------------------------------

    // The next pass and the later window are fetched only while the spare
    // slots outnumber the tiles that the current reach still lacks. The
    // later window also leaves room for the tiles that the next pass lacks.
    function [3:0] ones;
        input [7:0] bits;
        integer     n;
        begin
            ones = 4'd0;
            for (n = 0; n < 8; n = n + 1) begin
                ones = ones + {3'd0, bits[n]};
            end
        end
    endfunction

    wire [7:0] spare;
    wire [4:0] reach_covered;
    wire [4:0] reach_lacking;

    assign spare         = ~occupied | (ready & ~wanted_pinned & ~wanted_kept);
    assign reach_covered = {1'b0, ones(wanted_kept)} + {1'b0, ones(spare)};
    assign reach_lacking = wanted_reach_tiles + {1'b0, ones({4'd0, wanted_ahead_lack})};

    always @(posedge clk) begin
        if (rst) begin
            ahead_room <= 1'b0;
            later_room <= 1'b0;
        end else begin
            ahead_room <= (reach_covered > wanted_reach_tiles);
            later_room <= wanted_narrow & (reach_covered > reach_lacking);
        end
    end

    // ------------------------------------------------------------------------
    // Victim and launch
    // ------------------------------------------------------------------------

    // A filling slot is never replaced, so a slot number on the read channel
    // always belongs to one burst. The registered choice is skipped for a
    // cycle after any change of slots or windows, because it may be stale.
    wire [7:0]  touched;
    wire [63:0] older_flat;
    wire [7:0]  free_slot;
    wire [7:0]  class_reach;
    wire [7:0]  class_ahead;
    wire [7:0]  class_later;
    wire [7:0]  class_none;
    wire [7:0]  candidates;
    wire [7:0]  first_free;
    wire [7:0]  least_recent;
    wire [7:0]  victim;
    wire [2:0]  victim_index;
    wire        use_later;
    wire        for_window;
    wire [7:0]  launch_group;
    wire [5:0]  launch_x;
    wire [5:0]  launch_y;
    wire        launch;
    wire        request_clk;

    assign use_later    = ~wanted_any & later_any;
    assign for_window   = wanted_any & wanted_current;
    assign launch_group = use_later ? later_group_chosen : wanted_group;
    assign launch_x     = use_later ? later_x_chosen : wanted_x;
    assign launch_y     = use_later ? later_y_chosen : wanted_y;

    // Each ready slot falls in the first class that holds: the requested
    // window, the current reach, the next pass, the later window, none. A
    // miss takes a free slot first, then the classes from the last up to its
    // own limit. The requested window itself is never a victim.
    assign free_slot   = ~occupied;
    assign class_reach = ready & wanted_kept & ~wanted_window;
    assign class_ahead = ready & wanted_pinned & ~wanted_window & ~wanted_kept;
    assign class_later = ready & later_needed & ~wanted_pinned & ~wanted_kept;
    assign class_none  = ready & ~later_needed & ~wanted_pinned & ~wanted_kept;
    assign candidates  = |class_none ? class_none
                       : (|class_later & ~use_later) ? class_later
                       : (|class_ahead & for_window) ? class_ahead
                       : class_reach & {8{for_window}};

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_victim
            if (slot == 0) begin : g_first
                assign first_free[slot] = free_slot[slot];
            end else begin : g_later
                assign first_free[slot] = free_slot[slot] & ~|free_slot[slot-1:0];
            end
            assign least_recent[slot] = candidates[slot] & ~|(candidates & ~older_flat[slot*8 +: 8] & ~(8'd1 << slot));
        end
    endgenerate

    assign victim       = |free_slot ? first_free : least_recent;
    assign victim_index = {|(victim & 8'b1111_0000), |(victim & 8'b1100_1100), |(victim & 8'b1010_1010)};

    assign launch = (wanted_any | later_any) & ~settling & ~inputs_moved & ~fetch_req_valid & ~cfg_invalidate
                  & (|free_slot | |candidates);

    always @(posedge clk) begin
        if (rst) begin
            settling <= 1'b1;
        end else begin
            settling <= launch | cfg_invalidate;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            fetch_req_valid <= 1'b0;
        end else if (launch) begin
            fetch_req_valid <= 1'b1;
        end else if (fetch_req_ready) begin
            fetch_req_valid <= 1'b0;
        end
    end

    rroi_clock_gate u_gate_request (
        .clk         (clk),
        .enable      (launch),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        fetch_req_slot  <= victim_index;
        fetch_req_group <= launch_group;
        fetch_req_tx    <= launch_x;
        fetch_req_ty    <= launch_y;
    end

    // ------------------------------------------------------------------------
    // Slot updates
    // ------------------------------------------------------------------------

    wire [7:0] claimed;
    wire [7:0] filled;

    assign claimed = victim & {8{launch}};
    assign filled  = (8'd1 << fill_done_slot) & {8{fill_done}};

    always @(posedge clk) begin
        if (rst | cfg_invalidate) begin
            filling <= 8'd0;
            ready   <= 8'd0;
            failed  <= 8'd0;
        end else begin
            filling <= (filling & ~filled) | claimed;
            ready   <= (ready & ~claimed) | filled;
            failed  <= (failed & ~claimed & ~filled) | (filled & {8{fill_done_err}});
        end
    end

    // Tags of claimed slots
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_tag
            wire tag_clk;

            rroi_clock_gate u_gate_tag (
                .clk         (clk),
                .enable      (claimed[slot]),
                .test_enable (scan_en),
                .gated_clk   (tag_clk)
            );

            always @(posedge tag_clk) begin
                tag_group[slot*8 +: 8] <= launch_group;
                tag_x[slot*6 +: 6]     <= launch_x;
                tag_y[slot*6 +: 6]     <= launch_y;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Recency
    // ------------------------------------------------------------------------

    // One flop per slot pair records which of the two was used less recently.
    // A slot counts as used in each cycle that the first two windows pin it.
    assign touched = wanted_pinned;

    genvar row;
    genvar column;
    generate
        for (row = 0; row < 8; row = row + 1) begin : g_order_row
            assign older_flat[row*8 + row] = 1'b0;
            for (column = row + 1; column < 8; column = column + 1) begin : g_order_column
                reg earlier;

                always @(posedge clk) begin
                    if (rst) begin
                        earlier <= 1'b1;
                    end else if (touched[row] & ~touched[column]) begin
                        earlier <= 1'b0;
                    end else if (touched[column] & ~touched[row]) begin
                        earlier <= 1'b1;
                    end
                end

                assign older_flat[row*8 + column] = earlier;
                assign older_flat[column*8 + row] = ~earlier;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Presented window
    // ------------------------------------------------------------------------

    // A tile outside the map is reported ready without a slot, because every
    // pixel of it is masked.
    wire [11:0] slot_index;
    wire [3:0]  quadrant_ready;
    wire [3:0]  quadrant_failed;

    genvar quadrant;
    generate
        for (quadrant = 0; quadrant < 4; quadrant = quadrant + 1) begin : g_quadrant
            wire [7:0] match;

            assign match = tile_match[quadrant*8 +: 8];

            assign slot_index[quadrant*3 +: 3] = {|(match & 8'b1111_0000), |(match & 8'b1100_1100), |(match & 8'b1010_1010)};
            assign quadrant_ready[quadrant]    = ~tile_inside[quadrant] | |(match & ready);
            assign quadrant_failed[quadrant]   = |(match & ready & failed);
        end
    endgenerate

    always @(posedge clk) begin
        if (rst | cfg_invalidate) begin
            win_valid <= 1'b0;
        end else begin
            win_valid <= current_valid;
        end
    end

    always @(posedge clk) begin
        win_x     <= current_x;
        win_y     <= current_y;
        win_group <= current_group;
        win_slot  <= slot_index;
        win_ready <= quadrant_ready;
        win_err   <= quadrant_failed;
    end

    assign tiles_idle = ~fetch_req_valid & ~|filling;

endmodule
