// ============================================================================
// rroi_fetch_buffer.v : fill write buffer of one bank
// ============================================================================

module rroi_fetch_buffer #(
    parameter DEPTH = 4
) (
    input  wire                       clk,
    input  wire                       rst,
    input  wire                       scan_en,

    input  wire                       push,
    input  wire [7:0]                 push_addr,
    input  wire [63:0]                push_data,

    output wire                       head_valid,
    output wire [7:0]                 head_addr,
    output wire [63:0]                head_data,
    output reg                        head_urgent,
    input  wire                       pop,

    output reg  [$clog2(DEPTH+1)-1:0] count,
    output reg  [DEPTH-1:0]           entry_valid,
    output wire [3*DEPTH-1:0]         entry_slot
);

    // DEPTH must be a power of two, so that the pointers wrap by themselves.
    localparam POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
    localparam COUNT_BITS   = $clog2(DEPTH + 1);
    localparam URGENT_AGE   = 8;

    reg [POINTER_BITS-1:0] write_pointer;
    reg [POINTER_BITS-1:0] read_pointer;
    reg [3:0]              age;

    wire [8*DEPTH-1:0]     entry_addr;
    wire [64*DEPTH-1:0]    entry_data;

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    genvar i;

    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            reg  [7:0]  addr;
            reg  [63:0] data;
            wire        entry_clk;
            wire        load = push && (write_pointer == i);

            rroi_clock_gate u_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                addr <= push_addr;
                data <= push_data;
            end

            assign entry_addr[8*i +: 8]  = addr;
            assign entry_data[64*i +: 64] = data;

            always @(posedge clk) begin
                if (rst) begin
                    entry_valid[i] <= 1'b0;
                end else if (load) begin
                    entry_valid[i] <= 1'b1;
                end else if (pop && (read_pointer == i)) begin
                    entry_valid[i] <= 1'b0;
                end
            end

            assign entry_slot[3*i +: 3]   = addr[7:5];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Pointers and count
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= {POINTER_BITS{1'b0}};
        end else if (push) begin
            write_pointer <= write_pointer + 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            read_pointer <= {POINTER_BITS{1'b0}};
        end else if (pop) begin
            read_pointer <= read_pointer + 1'b1;
        end
    end

    wire [COUNT_BITS-1:0] count_pushed = count + {{(COUNT_BITS-1){1'b0}}, push};

    always @(posedge clk) begin
        if (rst) begin
            count <= {COUNT_BITS{1'b0}};
        end else if (pop) begin
            count <= count_pushed - 1'b1;
        end else begin
            count <= count_pushed;
        end
    end

    // ------------------------------------------------------------------------
    // Head and urgency
    // ------------------------------------------------------------------------

    assign head_valid = (count != {COUNT_BITS{1'b0}});
    assign head_addr  = entry_addr[8*read_pointer +: 8];
    assign head_data  = entry_data[64*read_pointer +: 64];

    always @(posedge clk) begin
        if (rst) begin
            age <= 4'd0;
        end else if (pop || !head_valid) begin
            age <= 4'd0;
        end else if (age != URGENT_AGE) begin
            age <= age + 4'd1;
        end
    end

    // Both outcomes are formed ahead of pop, which arrives late from the
    // grant loop, so that only one multiplexer follows it.
    wire urgent_if_pop  = push && (count == DEPTH);
    wire urgent_if_hold = (count_pushed == DEPTH) || (head_valid && (age >= URGENT_AGE - 1));

    always @(posedge clk) begin
        if (rst) begin
            head_urgent <= 1'b0;
        end else if (pop) begin
            head_urgent <= urgent_if_pop;
        end else begin
            head_urgent <= urgent_if_hold;
        end
    end

endmodule
