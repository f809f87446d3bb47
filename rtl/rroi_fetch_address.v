// ============================================================================
// rroi_fetch_address.v : tile address pipeline and read address slice
// ============================================================================

module rroi_fetch_address (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire [28:0] cfg_base,
    input  wire [6:0]  cfg_tiles_x,
    input  wire [6:0]  cfg_tiles_y,

    input  wire        request_valid,
    output wire        request_ready,
    input  wire [2:0]  request_slot,
    input  wire [7:0]  request_group,
    input  wire [5:0]  request_tx,
    input  wire [5:0]  request_ty,

    output reg         address_valid,
    input  wire        address_ready,
    output reg  [28:0] address_tile,
    output reg  [2:0]  address_slot,

    output wire        busy
);

    // ------------------------------------------------------------------------
    // Stage control
    // ------------------------------------------------------------------------

    // The slice takes a new address only when it is empty, which halves the
    // rate to one read address every two cycles. Bursts last 64 cycles.
    reg  [4:0] stage_valid;

    wire advance      = !(stage_valid[4] && address_valid);
    wire load_address = stage_valid[4] && !address_valid;
    wire stage_load   = advance && (request_valid || (stage_valid[3:0] != 4'd0));

    assign request_ready = advance;
    assign busy          = (stage_valid != 5'd0) || address_valid;

    always @(posedge clk) begin
        if (rst) begin
            stage_valid <= 5'd0;
        end else if (advance) begin
            stage_valid <= {stage_valid[3:0], request_valid};
        end
    end

    // ------------------------------------------------------------------------
    // Tile index
    // ------------------------------------------------------------------------

    // Tile (tx, ty) of group g sits at index (g * TH + ty) * TW + tx. Every
    // product is split into narrow partial products, and the final add with
    // the base into two halves, to keep the carry chains short.
    reg  [11:0] group_low;
    reg  [10:0] group_high;
    reg  [5:0]  ty_group;

    reg  [14:0] row;

    reg  [16:0] part_low;
    reg  [16:0] part_middle;
    reg  [17:0] part_high;

    reg  [21:0] index;

    reg  [22:0] sum_low;

    reg  [2:0]  slot_stage [0:4];
    reg  [5:0]  tx_stage [0:2];

    wire        stage_clk;

    rroi_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (stage_load),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    // Slot and column alongside
    always @(posedge stage_clk) begin
        slot_stage[0] <= request_slot;
        slot_stage[1] <= slot_stage[0];
        slot_stage[2] <= slot_stage[1];
        slot_stage[3] <= slot_stage[2];
        slot_stage[4] <= slot_stage[3];
        tx_stage[0]   <= request_tx;
        tx_stage[1]   <= tx_stage[0];
        tx_stage[2]   <= tx_stage[1];
    end

    // Group times tile rows
    always @(posedge stage_clk) begin
        group_low  <= request_group * cfg_tiles_y[3:0];
        group_high <= request_group * cfg_tiles_y[6:4];
        ty_group   <= request_ty;
    end

    // Tile row
    always @(posedge stage_clk) begin
        row <= {3'd0, group_low} + {group_high, 4'd0} + {9'd0, ty_group};
    end

    // Row times tile columns
    always @(posedge stage_clk) begin
        part_low    <= row * cfg_tiles_x[1:0];
        part_middle <= row * cfg_tiles_x[3:2];
        part_high   <= row * cfg_tiles_x[6:4];
    end

    // Partial products and column
    always @(posedge stage_clk) begin
        index <= {5'd0, part_low} + {3'd0, part_middle, 2'd0} + {part_high, 4'd0} + {16'd0, tx_stage[2]};
    end

    // Low half of base plus index
    always @(posedge stage_clk) begin
        sum_low <= {1'b0, cfg_base[21:0]} + {1'b0, index};
    end

    // ------------------------------------------------------------------------
    // Read address slice
    // ------------------------------------------------------------------------

    wire address_clk;

    rroi_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (load_address),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always @(posedge clk) begin
        if (rst) begin
            address_valid <= 1'b0;
        end else if (load_address) begin
            address_valid <= 1'b1;
        end else if (address_ready) begin
            address_valid <= 1'b0;
        end
    end

    // High half, in units of one 2-KiB tile
    always @(posedge address_clk) begin
        address_tile <= {cfg_base[28:22] + {6'd0, sum_low[22]}, sum_low[21:0]};
        address_slot <= slot_stage[4];
    end

endmodule
