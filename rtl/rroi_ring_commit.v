// ============================================================================
// rroi_ring_commit.v : core side of the configuration commit
// ============================================================================

module rroi_ring_commit #(
    parameter GUARD_CYCLES = 4
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        commit_req,
    output reg         commit_ack,
    input  wire [9:0]  held_width_m1,
    input  wire [9:0]  held_height_m1,
    input  wire [28:0] held_base,
    input  wire [7:0]  held_groups_m1,

    input  wire        engine_idle,
    input  wire        axi_error_event,

    output reg  [9:0]  cfg_width_m1,
    output reg  [9:0]  cfg_height_m1,
    output reg  [6:0]  cfg_tiles_x,
    output reg  [6:0]  cfg_tiles_y,
    output reg  [28:0] cfg_base,
    output reg  [7:0]  cfg_groups_m1,
    output reg         cfg_applied,
    output reg         commit_hold,
    output reg         cfg_invalidate,
    output reg         error_sticky
);

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_HOLD = 2'd1;
    localparam [1:0] STATE_COPY = 2'd2;
    localparam [1:0] STATE_DONE = 2'd3;

    wire       request;
    reg  [1:0] state;
    reg  [2:0] guard;

    rroi_sync u_req_sync (
        .clk (clk),
        .d   (commit_req),
        .q   (request)
    );

    // The guard lets roi_ready fall and the registered idle catch up with
    // an ROI taken in the cycles just after commit_hold rose.
    wire guard_done = (guard == 3'd0);
    wire copy       = (state == STATE_HOLD) && request && guard_done && engine_idle;

    always @(posedge clk) begin
        if (rst) begin
            state <= STATE_IDLE;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (request) begin
                        state <= STATE_HOLD;
                    end
                end
                STATE_HOLD: begin
                    if (!request) begin
                        state <= STATE_IDLE;
                    end else if (copy) begin
                        state <= STATE_COPY;
                    end
                end
                STATE_COPY: begin
                    state <= STATE_DONE;
                end
                default: begin
                    if (!request) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            guard <= 3'd0;
        end else if (state == STATE_IDLE) begin
            guard <= GUARD_CYCLES[2:0];
        end else if (!guard_done) begin
            guard <= guard - 3'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            commit_hold <= 1'b0;
        end else if (state == STATE_IDLE) begin
            commit_hold <= request;
        end else if (!request && state != STATE_COPY) begin
            commit_hold <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            commit_ack <= 1'b0;
        end else if (state == STATE_COPY) begin
            commit_ack <= 1'b1;
        end else if (!request) begin
            commit_ack <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration copy
    // ------------------------------------------------------------------------

    // Qualified crossing: the held registers are stable while the request
    // is high, so they are loaded straight into these flops.
    wire copy_clk;

    rroi_clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (copy),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    always @(posedge copy_clk) begin
        cfg_width_m1  <= held_width_m1;
        cfg_height_m1 <= held_height_m1;
        cfg_base      <= held_base;
        cfg_groups_m1 <= held_groups_m1;
    end

    // Tile counts
    wire tiles_clk;
    wire loaded = (state == STATE_COPY);

    rroi_clock_gate u_tiles_gate (
        .clk         (clk),
        .enable      (loaded),
        .test_enable (scan_en),
        .gated_clk   (tiles_clk)
    );

    always @(posedge tiles_clk) begin
        cfg_tiles_x <= {1'b0, cfg_width_m1[9:4]} + 7'd1;
        cfg_tiles_y <= {1'b0, cfg_height_m1[9:4]} + 7'd1;
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            cfg_applied <= 1'b0;
        end else if (loaded) begin
            cfg_applied <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            cfg_invalidate <= 1'b0;
        end else begin
            cfg_invalidate <= loaded;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            error_sticky <= 1'b0;
        end else if (axi_error_event) begin
            error_sticky <= 1'b1;
        end else if (loaded) begin
            error_sticky <= 1'b0;
        end
    end

endmodule
