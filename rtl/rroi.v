// ============================================================================
// rroi.v : rotated ROI align engine, top level
// ============================================================================

module rroi (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,

    input  wire         roi_valid,
    output wire         roi_ready,
    input  wire [127:0] roi_data,

    output wire         axi_arvalid,
    input  wire         axi_arready,
    output wire [39:0]  axi_araddr,
    output wire [7:0]   axi_arlen,
    output wire [2:0]   axi_arsize,
    output wire [1:0]   axi_arburst,
    output wire [2:0]   axi_arid,
    output wire [3:0]   axi_arcache,
    output wire [2:0]   axi_arprot,
    input  wire         axi_rvalid,
    output wire         axi_rready,
    input  wire [255:0] axi_rdata,
    input  wire [1:0]   axi_rresp,
    input  wire         axi_rlast,
    input  wire [2:0]   axi_rid,

    output wire         bin_tvalid,
    input  wire         bin_tready,
    output wire [63:0]  bin_tdata,
    output wire [30:0]  bin_tuser,
    output wire         bin_tlast,

    input  wire         ring_in_valid,
    input  wire [47:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [47:0]  ring_out_data,

    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [31:0]  scan_out
);

    localparam CHANNELS = 8;

    // Scan chains are stitched in the layout flow.
    assign scan_out = 32'd0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire core_reset_n;
    wire ring_reset_n;

    rroi_sync u_reset_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (core_reset_n)
    );

    rroi_sync u_ring_reset_sync (
        .clk (ring_clk),
        .d   (ring_rst_n),
        .q   (ring_reset_n)
    );

    // One copy per unit group, placed near its loads. These flops are equal
    // by design and must not be merged.
    reg rst_front;
    reg rst_grant;
    reg rst_fetch;
    reg rst_data;
    reg rst_config;
    reg ring_rst;

    always @(posedge clk) begin
        rst_front  <= !core_reset_n;
        rst_grant  <= !core_reset_n;
        rst_fetch  <= !core_reset_n;
        rst_data   <= !core_reset_n;
        rst_config <= !core_reset_n;
    end

    always @(posedge ring_clk) begin
        ring_rst <= !ring_reset_n;
    end

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    wire [9:0]  cfg_width_m1;
    wire [9:0]  cfg_height_m1;
    wire [6:0]  cfg_tiles_x;
    wire [6:0]  cfg_tiles_y;
    wire [28:0] cfg_base;
    wire [7:0]  cfg_groups_m1;
    wire        cfg_applied;
    wire        commit_hold;
    wire        cfg_invalidate;
    wire        axi_error_event;
    reg         engine_idle;

    rroi_ring u_ring (
        .clk             (clk),
        .rst             (rst_config),
        .ring_clk        (ring_clk),
        .ring_rst        (ring_rst),
        .scan_en         (scan_en),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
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
        .cfg_invalidate  (cfg_invalidate)
    );

    // ------------------------------------------------------------------------
    // Intake and setup
    // ------------------------------------------------------------------------

    wire        desc_valid;
    wire        desc_ready;
    wire [15:0] desc_cx;
    wire [15:0] desc_cy;
    wire [15:0] desc_w;
    wire [15:0] desc_h;
    wire [8:0]  desc_angle;
    wire [15:0] desc_tag;
    wire        intake_idle;

    rroi_intake u_intake (
        .clk         (clk),
        .rst         (rst_front),
        .scan_en     (scan_en),
        .cfg_applied (cfg_applied),
        .commit_hold (commit_hold),
        .roi_valid   (roi_valid),
        .roi_ready   (roi_ready),
        .roi_data    (roi_data),
        .desc_valid  (desc_valid),
        .desc_ready  (desc_ready),
        .desc_cx     (desc_cx),
        .desc_cy     (desc_cy),
        .desc_w      (desc_w),
        .desc_h      (desc_h),
        .desc_angle  (desc_angle),
        .desc_tag    (desc_tag),
        .intake_idle (intake_idle)
    );

    wire        setup_valid;
    wire        setup_ready;
    wire [15:0] roi_tag;
    wire [29:0] roi_p0x;
    wire [29:0] roi_p0y;
    wire [23:0] roi_ux;
    wire [23:0] roi_uy;
    wire [23:0] roi_vx;
    wire [23:0] roi_vy;
    wire [7:0]  roi_wx;
    wire [7:0]  roi_wy;
    wire [7:0]  roi_ex;
    wire [7:0]  roi_ey;
    wire        setup_idle;

    rroi_setup u_setup (
        .clk         (clk),
        .rst         (rst_front),
        .scan_en     (scan_en),
        .desc_valid  (desc_valid),
        .desc_ready  (desc_ready),
        .desc_cx     (desc_cx),
        .desc_cy     (desc_cy),
        .desc_w      (desc_w),
        .desc_h      (desc_h),
        .desc_angle  (desc_angle),
        .desc_tag    (desc_tag),
        .setup_valid (setup_valid),
        .setup_ready (setup_ready),
        .roi_tag     (roi_tag),
        .roi_p0x     (roi_p0x),
        .roi_p0y     (roi_p0y),
        .roi_ux      (roi_ux),
        .roi_uy      (roi_uy),
        .roi_vx      (roi_vx),
        .roi_vy      (roi_vy),
        .roi_wx      (roi_wx),
        .roi_wy      (roi_wy),
        .roi_ex      (roi_ex),
        .roi_ey      (roi_ey),
        .setup_idle  (setup_idle)
    );

    // ------------------------------------------------------------------------
    // Sorted queue
    // ------------------------------------------------------------------------

    wire        pass_valid;
    wire        pass_ready;
    wire [15:0] pass_tag;
    wire [7:0]  pass_group;
    wire [29:0] pass_p0x;
    wire [29:0] pass_p0y;
    wire [23:0] pass_ux;
    wire [23:0] pass_uy;
    wire [23:0] pass_vx;
    wire [23:0] pass_vy;
    wire [7:0]  pass_wx;
    wire [7:0]  pass_wy;
    wire [3:0]  pass_span;
    wire        next_valid;
    wire [7:0]  next_wx;
    wire [7:0]  next_wy;
    wire [7:0]  next_group;
    wire [3:0]  next_need;
    wire        later_valid;
    wire [7:0]  later_wx;
    wire [7:0]  later_wy;
    wire [7:0]  later_group;
    wire [3:0]  later_need;
    wire        queue_empty;

    rroi_queue u_queue (
        .clk            (clk),
        .rst            (rst_front),
        .scan_en        (scan_en),
        .cfg_groups_m1  (cfg_groups_m1),
        .cfg_invalidate (cfg_invalidate),
        .setup_valid    (setup_valid),
        .setup_ready    (setup_ready),
        .roi_tag        (roi_tag),
        .roi_p0x        (roi_p0x),
        .roi_p0y        (roi_p0y),
        .roi_ux         (roi_ux),
        .roi_uy         (roi_uy),
        .roi_vx         (roi_vx),
        .roi_vy         (roi_vy),
        .roi_wx         (roi_wx),
        .roi_wy         (roi_wy),
        .roi_ex         (roi_ex),
        .roi_ey         (roi_ey),
        .pass_valid     (pass_valid),
        .pass_ready     (pass_ready),
        .pass_tag       (pass_tag),
        .pass_group     (pass_group),
        .pass_p0x       (pass_p0x),
        .pass_p0y       (pass_p0y),
        .pass_ux        (pass_ux),
        .pass_uy        (pass_uy),
        .pass_vx        (pass_vx),
        .pass_vy        (pass_vy),
        .pass_wx        (pass_wx),
        .pass_wy        (pass_wy),
        .pass_span      (pass_span),
        .next_valid     (next_valid),
        .next_wx        (next_wx),
        .next_wy        (next_wy),
        .next_group     (next_group),
        .next_need      (next_need),
        .later_valid    (later_valid),
        .later_wx       (later_wx),
        .later_wy       (later_wy),
        .later_group    (later_group),
        .later_need     (later_need),
        .queue_empty    (queue_empty)
    );

    // ------------------------------------------------------------------------
    // Grant loop: sampler, tile tracker and bank arbiter
    // ------------------------------------------------------------------------

    wire        win_req_valid;
    wire [7:0]  win_req_x;
    wire [7:0]  win_req_y;
    wire [7:0]  win_req_group;
    wire [7:0]  win_req_reach_x;
    wire [7:0]  win_req_reach_y;
    wire [3:0]  win_req_span;
    wire        win_valid;
    wire [7:0]  win_x;
    wire [7:0]  win_y;
    wire [7:0]  win_group;
    wire [11:0] win_slot;
    wire [3:0]  win_ready;
    wire [3:0]  win_err;

    wire [7:0]  quad_pending;
    wire [7:0]  quad_fit;
    wire [31:0] quad_need;
    wire [15:0] quad_relative;
    wire [7:0]  quad_in_map;
    wire [15:0] quad_mask;
    wire [15:0] quad_tile_edge;
    wire [31:0] quad_read;
    wire [31:0] quad_high;
    wire [15:0] quad_x_odd;
    wire [15:0] quad_x_even;
    wire [23:0] quad_y_odd;
    wire [23:0] quad_y_even;
    wire [15:0] quad_parity;
    wire [47:0] quad_fx;
    wire [47:0] quad_fy;
    wire [5:0]  conflict_first;
    wire [15:0] conflict_cross;
    wire [5:0]  first_bin;
    wire [5:0]  second_bin;
    wire        window_ok;
    wire [15:0] run_tag;
    wire [7:0]  run_group;
    wire        sampler_idle;
    wire [7:0]  grant_taken;
    wire        grant_shift;
    wire        grant_idle;
    wire        tiles_idle;

    rroi_sampler u_sampler (
        .clk             (clk),
        .rst             (rst_grant),
        .scan_en         (scan_en),
        .cfg_width_m1    (cfg_width_m1),
        .cfg_height_m1   (cfg_height_m1),
        .pass_valid      (pass_valid),
        .pass_ready      (pass_ready),
        .pass_tag        (pass_tag),
        .pass_group      (pass_group),
        .pass_p0x        (pass_p0x),
        .pass_p0y        (pass_p0y),
        .pass_ux         (pass_ux),
        .pass_uy         (pass_uy),
        .pass_vx         (pass_vx),
        .pass_vy         (pass_vy),
        .pass_wx         (pass_wx),
        .pass_wy         (pass_wy),
        .pass_span       (pass_span),
        .win_req_valid   (win_req_valid),
        .win_req_x       (win_req_x),
        .win_req_y       (win_req_y),
        .win_req_group   (win_req_group),
        .win_req_reach_x (win_req_reach_x),
        .win_req_reach_y (win_req_reach_y),
        .win_req_span    (win_req_span),
        .win_valid       (win_valid),
        .win_x           (win_x),
        .win_y           (win_y),
        .win_group       (win_group),
        .quad_pending    (quad_pending),
        .quad_fit        (quad_fit),
        .quad_need       (quad_need),
        .quad_relative   (quad_relative),
        .quad_in_map     (quad_in_map),
        .quad_mask       (quad_mask),
        .quad_tile_edge  (quad_tile_edge),
        .quad_read       (quad_read),
        .quad_high       (quad_high),
        .quad_x_odd      (quad_x_odd),
        .quad_x_even     (quad_x_even),
        .quad_y_odd      (quad_y_odd),
        .quad_y_even     (quad_y_even),
        .quad_parity     (quad_parity),
        .quad_fx         (quad_fx),
        .quad_fy         (quad_fy),
        .conflict_first  (conflict_first),
        .conflict_cross  (conflict_cross),
        .first_bin       (first_bin),
        .second_bin      (second_bin),
        .window_ok       (window_ok),
        .run_tag         (run_tag),
        .run_group       (run_group),
        .sampler_idle    (sampler_idle),
        .grant_taken     (grant_taken),
        .grant_shift     (grant_shift)
    );

    wire        fetch_req_valid;
    wire        fetch_req_ready;
    wire [2:0]  fetch_req_slot;
    wire [7:0]  fetch_req_group;
    wire [5:0]  fetch_req_tx;
    wire [5:0]  fetch_req_ty;
    wire        fill_done;
    wire [2:0]  fill_done_slot;
    wire        fill_done_err;

    rroi_tiles u_tiles (
        .clk             (clk),
        .rst             (rst_grant),
        .scan_en         (scan_en),
        .cfg_tiles_x     (cfg_tiles_x),
        .cfg_tiles_y     (cfg_tiles_y),
        .cfg_invalidate  (cfg_invalidate),
        .win_req_valid   (win_req_valid),
        .win_req_x       (win_req_x),
        .win_req_y       (win_req_y),
        .win_req_group   (win_req_group),
        .win_req_reach_x (win_req_reach_x),
        .win_req_reach_y (win_req_reach_y),
        .win_req_span    (win_req_span),
        .next_valid      (next_valid),
        .next_wx         (next_wx),
        .next_wy         (next_wy),
        .next_group      (next_group),
        .next_need       (next_need),
        .later_valid     (later_valid),
        .later_wx        (later_wx),
        .later_wy        (later_wy),
        .later_group     (later_group),
        .later_need      (later_need),
        .win_valid       (win_valid),
        .win_x           (win_x),
        .win_y           (win_y),
        .win_group       (win_group),
        .win_slot        (win_slot),
        .win_ready       (win_ready),
        .win_err         (win_err),
        .fetch_req_valid (fetch_req_valid),
        .fetch_req_ready (fetch_req_ready),
        .fetch_req_slot  (fetch_req_slot),
        .fetch_req_group (fetch_req_group),
        .fetch_req_tx    (fetch_req_tx),
        .fetch_req_ty    (fetch_req_ty),
        .fill_done       (fill_done),
        .fill_done_slot  (fill_done_slot),
        .fill_done_err   (fill_done_err),
        .tiles_idle      (tiles_idle)
    );

    wire [7:0]   fill_valid;
    wire [63:0]  fill_addr;
    wire [511:0] fill_data;
    wire [7:0]   fill_urgent;
    wire [7:0]   fill_pop;

    wire [7:0]   bank_ce;
    wire [7:0]   bank_we;
    wire [63:0]  bank_addr;
    wire [511:0] bank_wdata;

    wire [1:0]   rd_valid;
    wire [23:0]  rd_sel;
    wire [7:0]   rd_zero;
    wire [11:0]  rd_fx;
    wire [11:0]  rd_fy;
    wire [11:0]  rd_bin;
    wire [1:0]   rd_last;
    wire [1:0]   rd_err;
    wire [15:0]  rd_tag;
    wire [7:0]   rd_group;
    wire         out_almost_full;

    rroi_arbiter u_arbiter (
        .clk             (clk),
        .rst             (rst_grant),
        .scan_en         (scan_en),
        .out_almost_full (out_almost_full),
        .quad_pending    (quad_pending),
        .quad_fit        (quad_fit),
        .quad_need       (quad_need),
        .quad_relative   (quad_relative),
        .quad_in_map     (quad_in_map),
        .quad_mask       (quad_mask),
        .quad_tile_edge  (quad_tile_edge),
        .quad_read       (quad_read),
        .quad_high       (quad_high),
        .quad_x_odd      (quad_x_odd),
        .quad_x_even     (quad_x_even),
        .quad_y_odd      (quad_y_odd),
        .quad_y_even     (quad_y_even),
        .quad_parity     (quad_parity),
        .quad_fx         (quad_fx),
        .quad_fy         (quad_fy),
        .conflict_first  (conflict_first),
        .conflict_cross  (conflict_cross),
        .first_bin       (first_bin),
        .second_bin      (second_bin),
        .window_ok       (window_ok),
        .run_tag         (run_tag),
        .run_group       (run_group),
        .sampler_idle    (sampler_idle),
        .grant_taken     (grant_taken),
        .grant_shift     (grant_shift),
        .win_slot        (win_slot),
        .win_ready       (win_ready),
        .win_err         (win_err),
        .tiles_idle      (tiles_idle),
        .fill_valid      (fill_valid),
        .fill_addr       (fill_addr),
        .fill_data       (fill_data),
        .fill_urgent     (fill_urgent),
        .fill_pop        (fill_pop),
        .bank_ce         (bank_ce),
        .bank_we         (bank_we),
        .bank_addr       (bank_addr),
        .bank_wdata      (bank_wdata),
        .rd_valid        (rd_valid),
        .rd_sel          (rd_sel),
        .rd_zero         (rd_zero),
        .rd_fx           (rd_fx),
        .rd_fy           (rd_fy),
        .rd_bin          (rd_bin),
        .rd_last         (rd_last),
        .rd_err          (rd_err),
        .rd_tag          (rd_tag),
        .rd_group        (rd_group),
        .grant_idle      (grant_idle)
    );

    // ------------------------------------------------------------------------
    // Tile fetch
    // ------------------------------------------------------------------------

    wire fetch_idle;

    rroi_fetch u_fetch (
        .clk             (clk),
        .rst             (rst_fetch),
        .scan_en         (scan_en),
        .cfg_base        (cfg_base),
        .cfg_tiles_x     (cfg_tiles_x),
        .cfg_tiles_y     (cfg_tiles_y),
        .fetch_req_valid (fetch_req_valid),
        .fetch_req_ready (fetch_req_ready),
        .fetch_req_slot  (fetch_req_slot),
        .fetch_req_group (fetch_req_group),
        .fetch_req_tx    (fetch_req_tx),
        .fetch_req_ty    (fetch_req_ty),
        .axi_arvalid     (axi_arvalid),
        .axi_arready     (axi_arready),
        .axi_araddr      (axi_araddr),
        .axi_arlen       (axi_arlen),
        .axi_arsize      (axi_arsize),
        .axi_arburst     (axi_arburst),
        .axi_arid        (axi_arid),
        .axi_arcache     (axi_arcache),
        .axi_arprot      (axi_arprot),
        .axi_rvalid      (axi_rvalid),
        .axi_rready      (axi_rready),
        .axi_rdata       (axi_rdata),
        .axi_rresp       (axi_rresp),
        .axi_rlast       (axi_rlast),
        .axi_rid         (axi_rid),
        .fill_valid      (fill_valid),
        .fill_addr       (fill_addr),
        .fill_data       (fill_data),
        .fill_urgent     (fill_urgent),
        .fill_pop        (fill_pop),
        .fill_done       (fill_done),
        .fill_done_slot  (fill_done_slot),
        .fill_done_err   (fill_done_err),
        .axi_error_event (axi_error_event),
        .fetch_idle      (fetch_idle)
    );

    // ------------------------------------------------------------------------
    // Banks, crossbar, lanes, bin sums and output
    // ------------------------------------------------------------------------

    rroi_datapath #(
        .CHANNELS (CHANNELS)
    ) u_datapath (
        .clk             (clk),
        .rst             (rst_data),
        .scan_en         (scan_en),
        .bank_ce         (bank_ce),
        .bank_we         (bank_we),
        .bank_addr       (bank_addr),
        .bank_wdata      (bank_wdata),
        .rd_valid        (rd_valid),
        .rd_sel          (rd_sel),
        .rd_zero         (rd_zero),
        .rd_fx           (rd_fx),
        .rd_fy           (rd_fy),
        .rd_bin          (rd_bin),
        .rd_last         (rd_last),
        .rd_err          (rd_err),
        .rd_tag          (rd_tag),
        .rd_group        (rd_group),
        .bin_tvalid      (bin_tvalid),
        .bin_tready      (bin_tready),
        .bin_tdata       (bin_tdata),
        .bin_tuser       (bin_tuser),
        .bin_tlast       (bin_tlast),
        .out_almost_full (out_almost_full)
    );

    // ------------------------------------------------------------------------
    // Engine idle
    // ------------------------------------------------------------------------

    // Registered, because it gathers flags from every corner of the block.
    always @(posedge clk) begin
        engine_idle <= intake_idle
                    && setup_idle
                    && queue_empty
                    && sampler_idle
                    && grant_idle
                    && tiles_idle
                    && fetch_idle;
    end

endmodule
