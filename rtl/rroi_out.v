// ============================================================================
// rroi_out.v : bin FIFO and pooled bin stream
// ============================================================================

module rroi_out #(
    parameter CHANNELS = 8
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire                   scan_en,

    input  wire                   push_valid,
    input  wire [8*CHANNELS-1:0]  push_data,
    input  wire [30:0]            push_user,
    input  wire                   push_last,

    output reg                    bin_tvalid,
    input  wire                   bin_tready,
    output reg  [8*CHANNELS-1:0]  bin_tdata,
    output reg  [30:0]            bin_tuser,
    output reg                    bin_tlast,

    output reg                    out_almost_full
);

    localparam ENTRY       = 8 * CHANNELS + 32;
    localparam DEPTH       = 16;
    localparam ALMOST_FULL = 8;

    // ------------------------------------------------------------------------
    // Entry storage
    // ------------------------------------------------------------------------

    wire [ENTRY-1:0] entry [0:DEPTH-1];
    reg  [3:0]       write_pointer;
    reg  [3:0]       read_pointer;
    reg  [4:0]       stored;

    // Store, bypass and unload
    wire stored_empty = (stored == 5'd0);
    wire head_free    = ~bin_tvalid | bin_tready;
    wire bypass       = push_valid & stored_empty & head_free;
    wire store        = push_valid & ~bypass;
    wire unload       = head_free & ~stored_empty;

    wire [4:0] stored_next = stored + {4'd0, store} - {4'd0, unload};

    genvar i;

    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            reg  [ENTRY-1:0] entry_q;
            wire             entry_clk;

            rroi_clock_gate u_gate_entry (
                .clk         (clk),
                .enable      (store && (write_pointer == i)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_q <= {push_last, push_user, push_data};
            end

            assign entry[i] = entry_q;
        end
    endgenerate

    // Pointers and count
    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
            stored        <= 5'd0;
        end else begin
            if (store) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (unload) begin
                read_pointer <= read_pointer + 4'd1;
            end
            stored <= stored_next;
        end
    end

    // ------------------------------------------------------------------------
    // Stream output registers
    // ------------------------------------------------------------------------

    // Only the load enable depends on bin_tready, which arrives late from the port
    wire             head_load = unload | bypass;
    wire [ENTRY-1:0] head_next = stored_empty ? {push_last, push_user, push_data} : entry[read_pointer];
    wire             head_clk;

    rroi_clock_gate u_gate_head (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        bin_tdata <= head_next[8*CHANNELS-1:0];
        bin_tuser <= head_next[8*CHANNELS +: 31];
    end

    // Almost full counts the output register as an entry
    wire       valid_next     = head_load | (bin_tvalid & ~bin_tready);
    wire [5:0] occupancy_next = {1'b0, stored_next} + {5'd0, valid_next};

    always @(posedge clk) begin
        if (rst) begin
            bin_tvalid      <= 1'b0;
            bin_tlast       <= 1'b0;
            out_almost_full <= 1'b0;
        end else begin
            bin_tvalid      <= valid_next;
            out_almost_full <= (occupancy_next >= ALMOST_FULL);
            if (head_load) begin
                bin_tlast <= head_next[ENTRY-1];
            end
        end
    end

endmodule
