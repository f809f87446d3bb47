// ============================================================================
// rroi_intake.v : ROI descriptor port and holding register
// ============================================================================

module rroi_intake (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         cfg_applied,
    input  wire         commit_hold,

    input  wire         roi_valid,
    output reg          roi_ready,
    input  wire [127:0] roi_data,

    output reg          desc_valid,
    input  wire         desc_ready,
    output reg  [15:0]  desc_cx,
    output reg  [15:0]  desc_cy,
    output reg  [15:0]  desc_w,
    output reg  [15:0]  desc_h,
    output reg  [8:0]   desc_angle,
    output reg  [15:0]  desc_tag,

    output wire         intake_idle
);

    // ------------------------------------------------------------------------
    // Port handshake
    // ------------------------------------------------------------------------

    wire accept     = roi_valid & roi_ready;
    wire hold_next  = accept | (desc_valid & ~desc_ready);
    wire open_next  = cfg_applied & ~commit_hold & ~hold_next;

    // Ready is taken away while a descriptor is held, so the port runs at
    // most one transfer every two cycles and no skid entry is needed.
    always @(posedge clk) begin
        if (rst) begin
            roi_ready  <= 1'b0;
            desc_valid <= 1'b0;
        end else begin
            roi_ready  <= open_next;
            desc_valid <= hold_next;
        end
    end

    // A commit waits while ready is high, because a transfer can still land
    // in that cycle.
    assign intake_idle = ~desc_valid & ~roi_ready;

    // ------------------------------------------------------------------------
    // Holding register
    // ------------------------------------------------------------------------

    wire hold_clk;

    rroi_clock_gate u_gate_hold (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk) begin
        desc_cx    <= roi_data[15:0];
        desc_cy    <= roi_data[31:16];
        desc_w     <= roi_data[47:32];
        desc_h     <= roi_data[63:48];
        desc_angle <= roi_data[72:64];
        desc_tag   <= roi_data[95:80];
    end

    // Reserved fields
    wire unused_reserved = &{1'b0, roi_data[79:73], roi_data[127:96]};

endmodule
