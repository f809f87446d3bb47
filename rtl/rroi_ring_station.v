// ============================================================================
// rroi_ring_station.v : ring station and held map registers
// ============================================================================

module rroi_ring_station (
    input  wire        ring_clk,
    input  wire        ring_rst,
    input  wire        scan_en,

    input  wire        ring_in_valid,
    input  wire [47:0] ring_in_data,
    output reg         ring_out_valid,
    output reg  [47:0] ring_out_data,

    output reg         commit_req,
    input  wire        commit_ack,
    input  wire        core_applied,
    input  wire        core_error,

    output reg  [9:0]  held_width_m1,
    output reg  [9:0]  held_height_m1,
    output wire [28:0] held_base,
    output reg  [7:0]  held_groups_m1
);

    // ------------------------------------------------------------------------
    // Word format and register map
    // ------------------------------------------------------------------------

    localparam [1:0]  CMD_WRITE     = 2'b00;
    localparam [1:0]  CMD_READ      = 2'b01;
    localparam [1:0]  CMD_RESPONSE  = 2'b10;

    localparam [7:0]  ADDR_MAP_SIZE = 8'h00;
    localparam [7:0]  ADDR_BASE_LO  = 8'h01;
    localparam [7:0]  ADDR_BASE_HI  = 8'h02;
    localparam [7:0]  ADDR_GROUPS   = 8'h03;
    localparam [7:0]  ADDR_COMMIT   = 8'h04;
    localparam [7:0]  ADDR_STATUS   = 8'h05;
    localparam [7:0]  ADDR_ID       = 8'h06;

    localparam [31:0] ID_VALUE      = 32'h524F_4901;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    reg         in_valid;
    reg  [47:0] in_data;
    wire        in_clk;

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= ring_in_valid;
        end
    end

    rroi_clock_gate u_in_gate (
        .clk         (ring_clk),
        .enable      (ring_in_valid),
        .test_enable (scan_en),
        .gated_clk   (in_clk)
    );

    always @(posedge in_clk) begin
        in_data <= ring_in_data;
    end

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    wire [1:0]  command      = in_data[47:46];
    wire [5:0]  hop          = in_data[45:40];
    wire [7:0]  address      = in_data[39:32];
    wire [31:0] write_data   = in_data[31:0];

    wire        addressed    = (command[1] == 1'b0);
    wire        here         = in_valid && addressed && (hop == 6'd0);
    wire        write_here   = here && (command == CMD_WRITE);
    wire        read_here    = here && (command == CMD_READ);

    // Pending until the acknowledge drops
    wire        ack_seen;
    wire        pending      = commit_req || ack_seen;
    wire        held_write   = write_here && !pending;

    wire        write_size   = held_write && (address == ADDR_MAP_SIZE);
    wire        write_low    = held_write && (address == ADDR_BASE_LO);
    wire        write_high   = held_write && (address == ADDR_BASE_HI);
    wire        write_groups = held_write && (address == ADDR_GROUPS);
    wire        write_commit = write_here && !pending && (address == ADDR_COMMIT) && write_data[0];

    // ------------------------------------------------------------------------
    // Held map registers
    // ------------------------------------------------------------------------

    // No reset here, so that a ring reset never disturbs a copy to the core.

    reg  [20:0] base_low;
    reg  [7:0]  base_high;

    wire size_clk;
    wire low_clk;
    wire high_clk;
    wire groups_clk;

    rroi_clock_gate u_size_gate (
        .clk         (ring_clk),
        .enable      (write_size),
        .test_enable (scan_en),
        .gated_clk   (size_clk)
    );

    rroi_clock_gate u_low_gate (
        .clk         (ring_clk),
        .enable      (write_low),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
    );

    rroi_clock_gate u_high_gate (
        .clk         (ring_clk),
        .enable      (write_high),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
    );

    rroi_clock_gate u_groups_gate (
        .clk         (ring_clk),
        .enable      (write_groups),
        .test_enable (scan_en),
        .gated_clk   (groups_clk)
    );

    always @(posedge size_clk) begin
        held_width_m1  <= write_data[9:0];
        held_height_m1 <= write_data[25:16];
    end

    always @(posedge low_clk) begin
        base_low <= write_data[31:11];
    end

    always @(posedge high_clk) begin
        base_high <= write_data[7:0];
    end

    always @(posedge groups_clk) begin
        held_groups_m1 <= write_data[7:0];
    end

    assign held_base = {base_high, base_low};

    // ------------------------------------------------------------------------
    // Commit request
    // ------------------------------------------------------------------------

    wire applied_seen;
    wire error_seen;

    rroi_sync u_ack_sync (
        .clk (ring_clk),
        .d   (commit_ack),
        .q   (ack_seen)
    );

    rroi_sync u_applied_sync (
        .clk (ring_clk),
        .d   (core_applied),
        .q   (applied_seen)
    );

    rroi_sync u_error_sync (
        .clk (ring_clk),
        .d   (core_error),
        .q   (error_seen)
    );

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            commit_req <= 1'b0;
        end else if (write_commit) begin
            commit_req <= 1'b1;
        end else if (ack_seen) begin
            commit_req <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    reg [31:0] read_data;

    always @(*) begin
        case (address)
            ADDR_MAP_SIZE: read_data = {6'd0, held_height_m1, 6'd0, held_width_m1};
            ADDR_BASE_LO:  read_data = {base_low, 11'd0};
            ADDR_BASE_HI:  read_data = {24'd0, base_high};
            ADDR_GROUPS:   read_data = {24'd0, held_groups_m1};
            ADDR_COMMIT:   read_data = {31'd0, pending};
            ADDR_STATUS:   read_data = {29'd0, error_seen, applied_seen, pending};
            ADDR_ID:       read_data = ID_VALUE;
            default:       read_data = 32'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    reg [47:0] next_word;
    wire       out_clk;

    always @(*) begin
        if (read_here) begin
            next_word = {CMD_RESPONSE, 6'd0, address, read_data};
        end else if (addressed) begin
            next_word = {command, hop - 6'd1, address, write_data};
        end else begin
            next_word = in_data;
        end
    end

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= in_valid && !write_here;
        end
    end

    rroi_clock_gate u_out_gate (
        .clk         (ring_clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        ring_out_data <= next_word;
    end

endmodule
