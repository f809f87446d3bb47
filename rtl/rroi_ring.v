// ============================================================================
// rroi_ring.v : register ring station and configuration crossing
// ============================================================================

module rroi_ring (
    input  wire        clk,
    input  wire        rst,
    input  wire        ring_clk,
    input  wire        ring_rst,
    input  wire        scan_en,

    input  wire        ring_in_valid,
    input  wire [47:0] ring_in_data,
    output wire        ring_out_valid,
    output wire [47:0] ring_out_data,

    input  wire        engine_idle,
    input  wire        axi_error_event,

    output wire [9:0]  cfg_width_m1,
    output wire [9:0]  cfg_height_m1,
    output wire [6:0]  cfg_tiles_x,
    output wire [6:0]  cfg_tiles_y,
    output wire [28:0] cfg_base,
    output wire [7:0]  cfg_groups_m1,
    output wire        cfg_applied,
    output wire        commit_hold,
    output wire        cfg_invalidate
);

    wire        commit_req;
    wire        commit_ack;
    wire        error_sticky;
    wire [9:0]  held_width_m1;
    wire [9:0]  held_height_m1;
    wire [28:0] held_base;
    wire [7:0]  held_groups_m1;

    // ------------------------------------------------------------------------
    // Ring clock domain
    // ------------------------------------------------------------------------

    rroi_ring_station u_station (
        .ring_clk       (ring_clk),
        .ring_rst       (ring_rst),
        .scan_en        (scan_en),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .commit_req     (commit_req),
        .commit_ack     (commit_ack),
        .core_applied   (cfg_applied),
        .core_error     (error_sticky),
        .held_width_m1  (held_width_m1),
        .held_height_m1 (held_height_m1),
        .held_base      (held_base),
        .held_groups_m1 (held_groups_m1)
    );

    // ------------------------------------------------------------------------
    // Core clock domain
    // ------------------------------------------------------------------------

    rroi_ring_commit u_commit (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .commit_req      (commit_req),
        .commit_ack      (commit_ack),
        .held_width_m1   (held_width_m1),
        .held_height_m1  (held_height_m1),
        .held_base       (held_base),
        .held_groups_m1  (held_groups_m1),
        .engine_idle     (engine_idle),
        .axi_error_event (axi_error_event),
        .cfg_width_m1    (cfg_width_m1),
        .cfg_height_m1   (cfg_height_m1),
        .cfg_tiles_x     (cfg_tiles_x),
        .cfg_tiles_y     (cfg_tiles_y),
        .cfg_base        (cfg_base),
        .cfg_groups_m1   (cfg_groups_m1),
        .cfg_applied     (cfg_applied),
        .commit_hold     (commit_hold),
        .cfg_invalidate  (cfg_invalidate),
        .error_sticky    (error_sticky)
    );

endmodule
