// ============================================================================
// rroi_queue_oldest.v : oldest member of an entry set
// ============================================================================

module rroi_queue_oldest #(
    parameter ENTRIES = 12
) (
    input  wire [ENTRIES-1:0]         member,
    input  wire [ENTRIES*ENTRIES-1:0] older,
    output wire [ENTRIES-1:0]         oldest
);

    // older[i*ENTRIES+j] is set when entry i arrived before entry j
    genvar i;
    genvar j;

    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : g_entry
            wire [ENTRIES-1:0] ahead_of;

            for (j = 0; j < ENTRIES; j = j + 1) begin : g_rival
                if (i == j) begin : g_self
                    assign ahead_of[j] = 1'b1;
                end else begin : g_other
                    assign ahead_of[j] = ~member[j] | older[i*ENTRIES+j];
                end
            end

            assign oldest[i] = member[i] & (&ahead_of);
        end
    endgenerate

endmodule
