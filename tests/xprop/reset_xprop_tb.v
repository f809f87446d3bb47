// ============================================================================
// reset_xprop_tb.v : control outputs known after both resets from X
// ============================================================================

`timescale 1ns/1ps

module reset_xprop_tb;

    localparam real CORE_PERIOD  = 1.0667;
    localparam real RING_PERIOD  = 10.0;
    localparam real RING_PHASE   = 3.7;
    localparam      CORE_RESET   = 64;
    localparam      RING_RESET   = 4;
    localparam      STALL_CYCLES = 200;
    localparam      IDLE_CYCLES  = 1000;

    // ---------------------------------------------------------------- ports
    reg          clk;
    reg          ring_clk;
    reg          rst_n;
    reg          ring_rst_n;
    reg          roi_valid;
    reg  [127:0] roi_data;
    reg          axi_arready;
    reg          axi_rvalid;
    reg  [255:0] axi_rdata;
    reg  [1:0]   axi_rresp;
    reg          axi_rlast;
    reg  [2:0]   axi_rid;
    reg          bin_tready;
    reg          ring_in_valid;
    reg  [47:0]  ring_in_data;
    reg          scan_en;
    reg  [31:0]  scan_in;

    wire         roi_ready;
    wire         axi_arvalid;
    wire [39:0]  axi_araddr;
    wire [7:0]   axi_arlen;
    wire [2:0]   axi_arsize;
    wire [1:0]   axi_arburst;
    wire [2:0]   axi_arid;
    wire [3:0]   axi_arcache;
    wire [2:0]   axi_arprot;
    wire         axi_rready;
    wire         bin_tvalid;
    wire [63:0]  bin_tdata;
    wire [30:0]  bin_tuser;
    wire         bin_tlast;
    wire         ring_out_valid;
    wire [47:0]  ring_out_data;
    wire [31:0]  scan_out;

    rroi dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .roi_valid      (roi_valid),
        .roi_ready      (roi_ready),
        .roi_data       (roi_data),
        .axi_arvalid    (axi_arvalid),
        .axi_arready    (axi_arready),
        .axi_araddr     (axi_araddr),
        .axi_arlen      (axi_arlen),
        .axi_arsize     (axi_arsize),
        .axi_arburst    (axi_arburst),
        .axi_arid       (axi_arid),
        .axi_arcache    (axi_arcache),
        .axi_arprot     (axi_arprot),
        .axi_rvalid     (axi_rvalid),
        .axi_rready     (axi_rready),
        .axi_rdata      (axi_rdata),
        .axi_rresp      (axi_rresp),
        .axi_rlast      (axi_rlast),
        .axi_rid        (axi_rid),
        .bin_tvalid     (bin_tvalid),
        .bin_tready     (bin_tready),
        .bin_tdata      (bin_tdata),
        .bin_tuser      (bin_tuser),
        .bin_tlast      (bin_tlast),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ---------------------------------------------------------------- clocks
    initial begin
        clk = 1'b0;
        forever #(CORE_PERIOD / 2) clk = ~clk;
    end

    initial begin
        ring_clk = 1'b0;
        #(RING_PHASE);
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

    // ---------------------------------------------------------------- idle inputs
    // Every valid input is low and every payload input is unknown, which the
    // protocols allow while valid is low. The readies stay low at first, so
    // that an output valid without a reset would hold its unknown value, and
    // then rise.
    initial begin
        roi_valid     = 1'b0;
        roi_data      = {128{1'bx}};
        axi_arready   = 1'b0;
        axi_rvalid    = 1'b0;
        axi_rdata     = {256{1'bx}};
        axi_rresp     = 2'bxx;
        axi_rlast     = 1'bx;
        axi_rid       = 3'bxxx;
        bin_tready    = 1'b0;
        ring_in_valid = 1'b0;
        ring_in_data  = {48{1'bx}};
        scan_en       = 1'b0;
        scan_in       = {32{1'bx}};
    end

    // ---------------------------------------------------------------- checks
    // Outputs that the neighbours read in every cycle: the valid and ready of
    // each interface. bin_tlast is held to the same rule, although the stream
    // defines it only with bin_tvalid. The payloads (axi_ar* but arvalid,
    // bin_tdata, bin_tuser, ring_out_data) are read only with their valid, so
    // they are checked only while it is high. scan_out is read only in the
    // shift mode.
    localparam OUTPUTS = 9;

    integer core_cycle;
    integer ring_cycle;
    integer failures;
    integer unknown [0:OUTPUTS-1];
    integer first   [0:OUTPUTS-1];
    reg     core_checking;
    reg     ring_checking;

    function [8*16-1:0] output_name;
        input integer index;
        begin
            case (index)
                0:       output_name = "roi_ready";
                1:       output_name = "axi_arvalid";
                2:       output_name = "axi_rready";
                3:       output_name = "bin_tvalid";
                4:       output_name = "bin_tlast";
                5:       output_name = "axi_ar payload";
                6:       output_name = "bin payload";
                7:       output_name = "ring_out_valid";
                default: output_name = "ring_out payload";
            endcase
        end
    endfunction

    task expect_known;
        input integer index;
        input         value;
        input integer cycle;
        begin
            if (value !== 1'b0 && value !== 1'b1) begin
                if (unknown[index] == 0) begin
                    first[index] = cycle;
                end
                unknown[index] = unknown[index] + 1;
            end
        end
    endtask

    always @(negedge clk) begin
        if (core_checking) begin
            expect_known(0, roi_ready, core_cycle);
            expect_known(1, axi_arvalid, core_cycle);
            expect_known(2, axi_rready, core_cycle);
            expect_known(3, bin_tvalid, core_cycle);
            expect_known(4, bin_tlast, core_cycle);
            if (axi_arvalid === 1'b1) begin
                expect_known(5, ^{axi_araddr, axi_arlen, axi_arsize, axi_arburst,
                                  axi_arid, axi_arcache, axi_arprot}, core_cycle);
            end
            if (bin_tvalid === 1'b1) begin
                expect_known(6, ^{bin_tdata, bin_tuser}, core_cycle);
            end
            core_cycle = core_cycle + 1;
        end
    end

    always @(negedge ring_clk) begin
        if (ring_checking) begin
            expect_known(7, ring_out_valid, ring_cycle);
            if (ring_out_valid === 1'b1) begin
                expect_known(8, ^ring_out_data, ring_cycle);
            end
            ring_cycle = ring_cycle + 1;
        end
    end

    // ---------------------------------------------------------------- resets
    // Both resets fall together at the start and each is held for its
    // minimum length, counted in edges of its own clock.
    integer edges;

    integer index;

    initial begin
        for (index = 0; index < OUTPUTS; index = index + 1) begin
            unknown[index] = 0;
            first[index]   = 0;
        end
        failures      = 0;
        core_cycle    = 0;
        ring_cycle    = 0;
        core_checking = 1'b0;
        ring_checking = 1'b0;
        rst_n         = 1'b0;
        ring_rst_n    = 1'b0;
    end

    initial begin
        for (edges = 0; edges < CORE_RESET; edges = edges + 1) begin
            @(posedge clk);
        end
        #(CORE_PERIOD / 4);
        rst_n = 1'b1;
        @(posedge clk);
        core_checking = 1'b1;
    end

    initial begin : ring_reset
        integer ring_edges;
        for (ring_edges = 0; ring_edges < RING_RESET; ring_edges = ring_edges + 1) begin
            @(posedge ring_clk);
        end
        #(RING_PERIOD / 4);
        ring_rst_n = 1'b1;
        @(posedge ring_clk);
        ring_checking = 1'b1;
    end

    // ---------------------------------------------------------------- run
    initial begin
        wait (core_checking);
        wait (core_cycle == STALL_CYCLES);
        axi_arready = 1'b1;
        bin_tready  = 1'b1;
        wait (core_cycle == IDLE_CYCLES);
        if (ring_cycle < 2) begin
            failures = failures + 1;
            $display("FAIL ring_clk domain checked for %0d cycles only", ring_cycle);
        end
        for (index = 0; index < OUTPUTS; index = index + 1) begin
            if (unknown[index] != 0) begin
                failures = failures + 1;
                $display("FAIL %0s unknown in %0d cycles after reset, first in cycle %0d",
                         output_name(index), unknown[index], first[index]);
            end
        end
        if (failures == 0) begin
            $display("XPROP PASS: control outputs known for %0d clk and %0d ring_clk cycles after reset",
                     core_cycle, ring_cycle);
        end else begin
            $display("XPROP FAIL: outputs unknown after reset: %0d", failures);
            $error("control output unknown after reset");
        end
        $finish;
    end

endmodule
