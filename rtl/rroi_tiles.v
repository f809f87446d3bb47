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
    reg        inputs_moved;

    always @(posedge clk) begin
        if (rst) begin
            current_valid <= 1'b0;
            ahead_valid   <= 1'b0;
            inputs_moved  <= 1'b1;
        end else begin
            current_valid <= win_req_valid;
            ahead_valid   <= next_valid;
            inputs_moved  <= (win_req_valid != current_valid) | (next_valid != ahead_valid)
                           | (win_req_x != current_x) | (win_req_y != current_y) | (win_req_group != current_group)
                           | (next_wx != ahead_x) | (next_wy != ahead_y) | (next_group != ahead_group)
                           | (win_req_reach_x != current_reach_x) | (win_req_reach_y != current_reach_y)
                           | (win_req_span != current_span) | (next_need != ahead_need);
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
    end

    // ------------------------------------------------------------------------
    // Reach of the requested window
    // ------------------------------------------------------------------------

    // Only the quadrants that the pass's bilinear reach covers are fetched
    // and pinned. A span of 3 stands for 3 or more tiles and covers all.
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

    // ------------------------------------------------------------------------
    // Window tiles
    // ------------------------------------------------------------------------

    // Tiles 0 to 3 belong to the requested window and 4 to 7 to the next
    // pass, each in quadrant order (x, y), (x+1, y), (x, y+1), (x+1, y+1).
    wire [7:0]  tile_wanted;
    wire [7:0]  tile_inside;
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

            assign tile_wanted[tile]       = (tile < 4) ? current_valid & current_need[tile % 4]
                                                        : ahead_valid & ahead_need[tile % 4];
            assign tile_inside[tile]       = ~coordinate_x[8] & (coordinate_x[7:0] < {1'b0, cfg_tiles_x})
                                           & ~coordinate_y[8] & (coordinate_y[7:0] < {1'b0, cfg_tiles_y});
            assign tile_x[tile*6 +: 6]     = coordinate_x[5:0];
            assign tile_y[tile*6 +: 6]     = coordinate_y[5:0];
            assign tile_group[tile*8 +: 8] = (tile < 4) ? current_group : ahead_group;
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
    // pass. The choice is registered and taken a cycle later.
    wire [7:0] pinned;
    wire [7:0] pinned_window;
    wire [7:0] fetchable;
    reg        ahead_room;

    assign fetchable = {tile_missing[7:4] & {4{ahead_room}}, tile_missing[3:0]};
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

    assign pinned_window = ({8{tile_wanted[0]}} & tile_match[0*8 +: 8]) | ({8{tile_wanted[1]}} & tile_match[1*8 +: 8])
                         | ({8{tile_wanted[2]}} & tile_match[2*8 +: 8]) | ({8{tile_wanted[3]}} & tile_match[3*8 +: 8]);
    assign pinned        = pinned_window
                         | ({8{tile_wanted[4]}} & tile_match[4*8 +: 8]) | ({8{tile_wanted[5]}} & tile_match[5*8 +: 8])
                         | ({8{tile_wanted[6]}} & tile_match[6*8 +: 8]) | ({8{tile_wanted[7]}} & tile_match[7*8 +: 8]);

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
        wanted_pinned  <= pinned;
        wanted_window  <= pinned_window;
        wanted_kept    <= kept;
        wanted_current <= |tile_missing[3:0];
        wanted_group   <= chosen_group;
        wanted_x       <= chosen_x;
        wanted_y       <= chosen_y;
    end

    // ------------------------------------------------------------------------
    // Room for the next pass
    // ------------------------------------------------------------------------

    // The next pass's tiles are fetched only into slots that the current
    // reach does not still need, counted from the reach's tile count.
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

    wire [2:0] reach_columns;
    wire [2:0] reach_rows;
    wire [5:0] reach_tiles;
    wire [4:0] reach_covered;

    assign reach_columns = {1'b0, current_span[1:0]} + 3'd1;
    assign reach_rows    = {1'b0, current_span[3:2]} + 3'd1;
    assign reach_tiles   = reach_columns * reach_rows;
    assign reach_covered = {1'b0, ones(wanted_kept)}
                         + {1'b0, ones(~occupied | (ready & ~wanted_pinned & ~wanted_kept))};

    always @(posedge clk) begin
        if (rst) begin
            ahead_room <= 1'b0;
        end else begin
            ahead_room <= ({1'b0, reach_covered} > reach_tiles);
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
    wire [7:0]  replaceable;
    wire [7:0]  spare;
    wire [7:0]  ahead_only;
    wire [7:0]  candidates;
    wire [7:0]  first_free;
    wire [7:0]  least_recent;
    wire [7:0]  victim;
    wire [2:0]  victim_index;
    wire        launch;
    wire        request_clk;
    reg         settling;

    assign free_slot   = ~occupied;
    // A miss of the requested window may also take a slot that only the
    // next pass pins, then one of the reach, and never one of its window.
    assign spare       = ready & ~wanted_pinned & ~wanted_kept;
    assign ahead_only  = ready & ~wanted_window & ~wanted_kept;
    assign replaceable = free_slot | spare | (ready & ~wanted_window & {8{wanted_current}});
    assign candidates  = |spare ? spare : (|ahead_only & wanted_current) ? ahead_only : replaceable;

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

    assign launch = wanted_any & ~settling & ~inputs_moved & ~fetch_req_valid & ~cfg_invalidate & |replaceable;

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
        fetch_req_group <= wanted_group;
        fetch_req_tx    <= wanted_x;
        fetch_req_ty    <= wanted_y;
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
                tag_group[slot*8 +: 8] <= wanted_group;
                tag_x[slot*6 +: 6]     <= wanted_x;
                tag_y[slot*6 +: 6]     <= wanted_y;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Recency
    // ------------------------------------------------------------------------

    // One flop per slot pair records which of the two was used less recently.
    // A claimed slot counts as used once its own window pins it.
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
