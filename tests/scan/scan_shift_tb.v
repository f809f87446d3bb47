// ============================================================================
// scan_shift_tb.v : shift through every scan chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam CHAINS      = 32;
    localparam MAX_CYCLES  = 4096;
    localparam EXTRA       = 256;
    localparam HALF_PERIOD = 5.0;
    localparam RING_PHASE  = 3.0;

    // ---------------------------------------------------------------- ports
    reg                 clk;
    reg                 ring_clk;
    reg                 rst_n;
    reg                 ring_rst_n;
    reg                 scan_en;
    reg  [CHAINS-1:0]   scan_in;
    wire [CHAINS-1:0]   scan_out;

    wire                roi_ready;
    wire                axi_arvalid;
    wire [39:0]         axi_araddr;
    wire [7:0]          axi_arlen;
    wire [2:0]          axi_arsize;
    wire [1:0]          axi_arburst;
    wire [2:0]          axi_arid;
    wire [3:0]          axi_arcache;
    wire [2:0]          axi_arprot;
    wire                axi_rready;
    wire                bin_tvalid;
    wire [63:0]         bin_tdata;
    wire [30:0]         bin_tuser;
    wire                bin_tlast;
    wire                ring_out_valid;
    wire [47:0]         ring_out_data;

    rroi dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .roi_valid      (1'b0),
        .roi_ready      (roi_ready),
        .roi_data       (128'd0),
        .axi_arvalid    (axi_arvalid),
        .axi_arready    (1'b0),
        .axi_araddr     (axi_araddr),
        .axi_arlen      (axi_arlen),
        .axi_arsize     (axi_arsize),
        .axi_arburst    (axi_arburst),
        .axi_arid       (axi_arid),
        .axi_arcache    (axi_arcache),
        .axi_arprot     (axi_arprot),
        .axi_rvalid     (1'b0),
        .axi_rready     (axi_rready),
        .axi_rdata      (256'd0),
        .axi_rresp      (2'd0),
        .axi_rlast      (1'b0),
        .axi_rid        (3'd0),
        .bin_tvalid     (bin_tvalid),
        .bin_tready     (1'b1),
        .bin_tdata      (bin_tdata),
        .bin_tuser      (bin_tuser),
        .bin_tlast      (bin_tlast),
        .ring_in_valid  (1'b0),
        .ring_in_data   (48'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ---------------------------------------------------------------- chain lengths
    // One hexadecimal length per line, chain 0 first. Chain 0 shifts on
    // ring_clk, the others on clk.
    reg [15:0]  length [0:CHAINS-1];
    reg [8*256-1:0] length_file;
    integer     longest;
    integer     cycles;
    integer     chain;

    initial begin
        if (!$value$plusargs("lengths=%s", length_file)) begin
            $display("SCAN FAIL: no +lengths=FILE given");
            $error("no chain lengths");
            $finish;
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = 16'hxxxx;
        end
        $readmemh(length_file, length);
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (^length[chain] === 1'bx || length[chain] == 0) begin
                $display("SCAN FAIL: no length for chain %0d in %0s", chain, length_file);
                $error("chain lengths incomplete");
                $finish;
            end
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end
        cycles = longest + EXTRA;
        if (cycles > MAX_CYCLES) begin
            $display("SCAN FAIL: chains of %0d flip-flops exceed the %0d cycles of the record", longest, MAX_CYCLES);
            $error("chain too long for the bench");
            $finish;
        end
    end

    // ---------------------------------------------------------------- stimulus
    // Every chain gets its own 31-bit LFSR stream. The bit shifted in before
    // edge k leaves the chain after edge k + length - 1, inverted once for each
    // flip-flop, because the scan flip-flops have an inverting output only.
    reg [30:0]  lfsr [0:CHAINS-1];
    reg         sent [0:CHAINS*MAX_CYCLES-1];
    reg         seen [0:CHAINS*MAX_CYCLES-1];
    integer     core_cycle;
    integer     ring_cycle;

    function [30:0] lfsr_next;
        input [30:0] state;
        begin
            lfsr_next = {state[29:0], state[30] ^ state[27]};
        end
    endfunction

    task shift_chain;
        input integer which;
        input integer cycle;
        begin
            if (cycle > 0) begin
                seen[which * MAX_CYCLES + cycle - 1] = scan_out[which];
            end
            lfsr[which] = lfsr_next(lfsr[which]);
            sent[which * MAX_CYCLES + cycle] = lfsr[which][0];
            scan_in[which] = lfsr[which][0];
        end
    endtask

    // Inputs change on the falling edge, after the output of the last rising
    // edge has been recorded.
    integer core_chain;

    always @(negedge clk) begin
        if (core_cycle <= cycles) begin
            for (core_chain = 1; core_chain < CHAINS; core_chain = core_chain + 1) begin
                shift_chain(core_chain, core_cycle);
            end
            core_cycle = core_cycle + 1;
        end
    end

    always @(negedge ring_clk) begin
        if (ring_cycle <= cycles) begin
            shift_chain(0, ring_cycle);
            ring_cycle = ring_cycle + 1;
        end
    end

    // ---------------------------------------------------------------- clocks
    initial begin
        clk = 1'b0;
        forever #(HALF_PERIOD) clk = ~clk;
    end

    initial begin
        ring_clk = 1'b0;
        #(RING_PHASE);
        forever #(HALF_PERIOD) ring_clk = ~ring_clk;
    end

    // ---------------------------------------------------------------- run
    integer which;
    integer cycle;
    integer failures;
    integer mismatches;
    integer unknown;
    integer first_bad;
    integer checked;
    reg     expected;

    initial begin
        scan_en    = 1'b1;
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
        scan_in    = {CHAINS{1'b0}};
        core_cycle = 0;
        ring_cycle = 0;
        for (which = 0; which < CHAINS; which = which + 1) begin
            lfsr[which] = 31'h2545f491 ^ (which * 31'h01000193);
        end

        #(1);
        wait (core_cycle > cycles && ring_cycle > cycles);

        // ------------------------------------------------------------ check
        failures = 0;
        for (which = 0; which < CHAINS; which = which + 1) begin
            mismatches = 0;
            unknown    = 0;
            first_bad  = -1;
            checked    = 0;
            for (cycle = length[which] - 1; cycle < cycles; cycle = cycle + 1) begin
                expected = sent[which * MAX_CYCLES + cycle - length[which] + 1] ^ length[which][0];
                checked  = checked + 1;
                if (seen[which * MAX_CYCLES + cycle] !== 1'b0 && seen[which * MAX_CYCLES + cycle] !== 1'b1) begin
                    unknown = unknown + 1;
                    if (first_bad < 0) first_bad = cycle;
                end else if (seen[which * MAX_CYCLES + cycle] !== expected) begin
                    mismatches = mismatches + 1;
                    if (first_bad < 0) first_bad = cycle;
                end
            end
            if (mismatches == 0 && unknown == 0) begin
                $display("PASS chain %0d: %0d flip-flops, %0d bits out as shifted in", which, length[which], checked);
            end else begin
                failures = failures + 1;
                $display("FAIL chain %0d: %0d flip-flops, %0d of %0d bits wrong and %0d unknown, first after edge %0d",
                         which, length[which], mismatches, checked, unknown, first_bad);
            end
        end

        if (failures == 0) begin
            $display("SCAN PASS: %0d chains shifted for %0d cycles", CHAINS, cycles);
        end else begin
            $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
            $error("scan shift failed");
        end
        $finish;
    end

endmodule
