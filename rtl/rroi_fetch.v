// ============================================================================
// rroi_fetch.v : tile fetch over the AXI4 read master
// ============================================================================

module rroi_fetch #(
    parameter FILL_DEPTH = 4
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire [28:0]  cfg_base,
    input  wire [6:0]   cfg_tiles_x,
    input  wire [6:0]   cfg_tiles_y,

    input  wire         fetch_req_valid,
    output wire         fetch_req_ready,
    input  wire [2:0]   fetch_req_slot,
    input  wire [7:0]   fetch_req_group,
    input  wire [5:0]   fetch_req_tx,
    input  wire [5:0]   fetch_req_ty,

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
    output reg          axi_rready,
    input  wire [255:0] axi_rdata,
    input  wire [1:0]   axi_rresp,
    input  wire         axi_rlast,
    input  wire [2:0]   axi_rid,

    output wire [7:0]   fill_valid,
    output wire [63:0]  fill_addr,
    output wire [511:0] fill_data,
    output wire [7:0]   fill_urgent,
    input  wire [7:0]   fill_pop,

    output reg          fill_done,
    output reg  [2:0]   fill_done_slot,
    output reg          fill_done_err,
    output reg          axi_error_event,
    output reg          fetch_idle
);

    localparam BANKS      = 8;
    localparam SLOTS      = 8;
    localparam COUNT_BITS = $clog2(FILL_DEPTH + 1);

    // ------------------------------------------------------------------------
    // Read address
    // ------------------------------------------------------------------------

    wire [28:0] address_tile;
    wire        address_busy;
    wire        request_fire = fetch_req_valid && fetch_req_ready;

    rroi_fetch_address u_address (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .cfg_base      (cfg_base),
        .cfg_tiles_x   (cfg_tiles_x),
        .cfg_tiles_y   (cfg_tiles_y),
        .request_valid (fetch_req_valid),
        .request_ready (fetch_req_ready),
        .request_slot  (fetch_req_slot),
        .request_group (fetch_req_group),
        .request_tx    (fetch_req_tx),
        .request_ty    (fetch_req_ty),
        .address_valid (axi_arvalid),
        .address_ready (axi_arready),
        .address_tile  (address_tile),
        .address_slot  (axi_arid),
        .busy          (address_busy)
    );

    // One 2-KiB tile per burst: 64 beats of 32 bytes
    assign axi_araddr  = {address_tile, 11'd0};
    assign axi_arlen   = 8'd63;
    assign axi_arsize  = 3'd5;
    assign axi_arburst = 2'b01;
    assign axi_arcache = 4'b0011;
    assign axi_arprot  = 3'b000;

    // ------------------------------------------------------------------------
    // Read data slice
    // ------------------------------------------------------------------------

    wire         beat_take = axi_rvalid && axi_rready;
    wire         beat_clk;

    reg          beat_valid;
    reg  [255:0] beat_data;
    reg  [2:0]   beat_slot;
    reg          beat_error;
    reg          beat_last;

    always @(posedge clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= beat_take;
        end
    end

    rroi_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (beat_take),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always @(posedge beat_clk) begin
        beat_data  <= axi_rdata;
        beat_slot  <= axi_rid;
        beat_error <= (axi_rresp != 2'b00);
        beat_last  <= axi_rlast;
    end

    // ------------------------------------------------------------------------
    // Beat counters
    // ------------------------------------------------------------------------

    // Beats are steered by their ID alone, so every slot counts its own.
    reg  [5:0] beat_count [0:SLOTS-1];
    wire [5:0] beat_number = beat_count[beat_slot];
    wire       final_beat  = (beat_number == 6'd63);

    // A burst whose last flag disagrees with the beat count is failed as well.
    wire       beat_failed = beat_error || (beat_last != final_beat);

    genvar s;

    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : g_count
            always @(posedge clk) begin
                if (rst) begin
                    beat_count[s] <= 6'd0;
                end else if (beat_valid && (beat_slot == s)) begin
                    beat_count[s] <= beat_number + 6'd1;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Fill buffers
    // ------------------------------------------------------------------------

    // Beat k carries row k[5:2], pixels 4*k[1:0] to 4*k[1:0]+3. Pixel m goes
    // to bank {m[1]^row[1], row[0], m[0]}, so bank b takes pixel
    // {b[2]^row[1], b[0]} when b[1] equals row[0].
    wire [7:0]                    push_addr = {beat_slot, beat_number[5:3], beat_number[1:0]};
    wire [BANKS-1:0]              push;
    wire [BANKS*COUNT_BITS-1:0]   count;
    wire [BANKS*FILL_DEPTH-1:0]   entry_valid;
    wire [BANKS*3*FILL_DEPTH-1:0] entry_slot;

    genvar b;

    generate
        for (b = 0; b < BANKS; b = b + 1) begin : g_bank
            localparam [2:0] BANK = b;

            wire [1:0]  pixel = {BANK[2] ^ beat_number[3], BANK[0]};
            wire [63:0] data  = beat_data[64*pixel +: 64];

            assign push[b] = beat_valid && (beat_number[2] == BANK[1]);

            rroi_fetch_buffer #(
                .DEPTH (FILL_DEPTH)
            ) u_buffer (
                .clk         (clk),
                .rst         (rst),
                .scan_en     (scan_en),
                .push        (push[b]),
                .push_addr   (push_addr),
                .push_data   (data),
                .head_valid  (fill_valid[b]),
                .head_addr   (fill_addr[8*b +: 8]),
                .head_data   (fill_data[64*b +: 64]),
                .head_urgent (fill_urgent[b]),
                .pop         (fill_pop[b]),
                .count       (count[COUNT_BITS*b +: COUNT_BITS]),
                .entry_valid (entry_valid[FILL_DEPTH*b +: FILL_DEPTH]),
                .entry_slot  (entry_slot[3*FILL_DEPTH*b +: 3*FILL_DEPTH])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read ready
    // ------------------------------------------------------------------------

    // A beat taken now is pushed in the next cycle, and pops of this cycle
    // are not counted, so every buffer must hold the beat in the slice, the
    // one that may be taken now and one more.
    reg [BANKS-1:0]    room;
    reg [COUNT_BITS:0] claimed;

    integer n;

    always @(*) begin
        for (n = 0; n < BANKS; n = n + 1) begin
            claimed = {1'b0, count[COUNT_BITS*n +: COUNT_BITS]}
                    + {{COUNT_BITS{1'b0}}, push[n]}
                    + {{COUNT_BITS{1'b0}}, axi_rready};
            room[n] = (claimed < FILL_DEPTH);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            axi_rready <= 1'b0;
        end else begin
            axi_rready <= &room;
        end
    end

    // ------------------------------------------------------------------------
    // Slot state
    // ------------------------------------------------------------------------

    reg [SLOTS-1:0] busy;
    reg [SLOTS-1:0] received;
    reg [SLOTS-1:0] failed;
    reg [SLOTS-1:0] buffered;
    reg [SLOTS-1:0] done_slot;
    reg [SLOTS-1:0] request_slot;
    reg [SLOTS-1:0] beat_slot_hit;

    integer e;

    // Slots with writes still buffered
    always @(*) begin
        buffered = {SLOTS{1'b0}};
        for (e = 0; e < BANKS * FILL_DEPTH; e = e + 1) begin
            if (entry_valid[e]) begin
                buffered[entry_slot[3*e +: 3]] = 1'b1;
            end
        end
    end

    // Lowest finished slot
    wire [SLOTS-1:0] finished = received & ~buffered;
    reg  [2:0]       finished_slot;

    integer f;

    always @(*) begin
        finished_slot = 3'd0;
        for (f = SLOTS - 1; f >= 0; f = f - 1) begin
            if (finished[f]) begin
                finished_slot = f[2:0];
            end
        end
    end

    always @(*) begin
        done_slot     = {SLOTS{1'b0}};
        request_slot  = {SLOTS{1'b0}};
        beat_slot_hit = {SLOTS{1'b0}};
        done_slot[finished_slot]     = |finished;
        request_slot[fetch_req_slot] = request_fire;
        beat_slot_hit[beat_slot]     = beat_valid;
    end

    always @(posedge clk) begin
        if (rst) begin
            busy <= {SLOTS{1'b0}};
        end else begin
            busy <= (busy & ~done_slot) | request_slot;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            received <= {SLOTS{1'b0}};
        end else if (final_beat) begin
            received <= (received & ~done_slot) | beat_slot_hit;
        end else begin
            received <= received & ~done_slot;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            failed <= {SLOTS{1'b0}};
        end else if (beat_failed) begin
            failed <= (failed & ~done_slot) | beat_slot_hit;
        end else begin
            failed <= failed & ~done_slot;
        end
    end

    // ------------------------------------------------------------------------
    // Completion and status
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            fill_done <= 1'b0;
        end else begin
            fill_done <= |finished;
        end
    end

    always @(posedge clk) begin
        fill_done_slot <= finished_slot;
        fill_done_err  <= failed[finished_slot];
    end

    always @(posedge clk) begin
        if (rst) begin
            axi_error_event <= 1'b0;
        end else begin
            axi_error_event <= beat_valid && beat_failed;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            fetch_idle <= 1'b0;
        end else begin
            fetch_idle <= !(|busy) && !request_fire && !address_busy;
        end
    end

endmodule
