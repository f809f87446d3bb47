// ============================================================================
// bank_gate_tb.sv : bank clock gate against the SRAM enable
// ============================================================================

`timescale 1ns/1ps

module bank_gate_tb;

    localparam real PERIOD        = 1.0666;
    localparam real LAUNCH        = 0.060;
    localparam      IDLE_CYCLES   = 4;
    localparam      FUNC_CYCLES   = 3000;
    localparam      SEGMENT       = 250;
    localparam      SHIFT_CYCLES  = 400;
    localparam      MIXED_CYCLES  = 600;
    localparam      MIN_EDGES     = 200;
    localparam      SHOWN_READS   = 4;

    // ---------------------------------------------------------------- bank
    reg         clk;
    reg         scan_en;
    reg         ce;
    reg         we;
    reg  [7:0]  addr;
    reg  [63:0] wdata;
    wire [63:0] rdata;

    rroi_bank dut (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (ce),
        .we      (we),
        .addr    (addr),
        .wdata   (wdata),
        .rdata   (rdata)
    );

    wire ram_clk = dut.u_ram.clk;

    // ---------------------------------------------------------------- clock
    // The edge time is taken before clk rises, so that the SRAM clock
    // monitor can compare against it whatever the order of events.
    realtime edge_time;

    initial begin
        clk       = 1'b0;
        edge_time = 0.0;
        forever begin
            #(PERIOD / 2);
            edge_time = $realtime;
            clk       = 1'b1;
            #(PERIOD / 2);
            clk       = 1'b0;
        end
    end

    // ---------------------------------------------------------------- SRAM clock monitor
    integer rises;
    integer off_edge;
    integer unknown;

    always @(ram_clk) begin
        if (ram_clk === 1'b1) begin
            rises = rises + 1;
            if ($realtime != edge_time) begin
                off_edge = off_edge + 1;
            end
        end else if (ram_clk !== 1'b0) begin
            unknown = unknown + 1;
        end
    end

    // ---------------------------------------------------------------- failure records
    // Mode 0 is functional (scan_en low at the edge), mode 1 is shift.
    localparam KINDS       = 8;
    localparam MISSING     = 0;
    localparam EXTRA       = 1;
    localparam GLITCH      = 2;
    localparam OFF_EDGE    = 3;
    localparam UNKNOWN     = 4;
    localparam HIGH_LEVEL  = 5;
    localparam LOW_LEVEL   = 6;
    localparam READ_DATA   = 7;

    integer failures [0:1][0:KINDS-1];
    integer first    [0:1][0:KINDS-1];

    task record;
        input integer mode;
        input integer kind;
        input integer cycle;
        begin
            if (failures[mode][kind] == 0) begin
                first[mode][kind] = cycle;
            end
            failures[mode][kind] = failures[mode][kind] + 1;
        end
    endtask

    function string kind_text;
        input integer mode;
        input integer kind;
        begin
            case (kind)
                MISSING:    kind_text = mode ? "edges without an SRAM clock rise"
                                             : "edges with ce high without an SRAM clock rise";
                EXTRA:      kind_text = "edges with ce low and an SRAM clock rise";
                GLITCH:     kind_text = "cycles with more than one SRAM clock rise";
                OFF_EDGE:   kind_text = "SRAM clock rises away from a clk edge";
                UNKNOWN:    kind_text = "cycles with an unknown SRAM clock";
                HIGH_LEVEL: kind_text = "high phases with the wrong SRAM clock level";
                LOW_LEVEL:  kind_text = "low phases with the SRAM clock not low";
                default:    kind_text = "reads that differ from the reference";
            endcase
        end
    endfunction

    // ---------------------------------------------------------------- reference memory
    // The SRAM acts only at an edge with ce high, and a write also returns
    // the old word. Unwritten words are unknown in both.
    reg [63:0] model [0:255];
    reg [63:0] expected_rdata;

    initial begin
        for (int word = 0; word < 256; word = word + 1) begin
            model[word] = {64{1'bx}};
        end
        expected_rdata = {64{1'bx}};
    end

    // ---------------------------------------------------------------- edge checks
    // Inputs move LAUNCH after the edge, so the values read at the edge are
    // the ones that the gate and the SRAM sample. Each cycle's window of
    // rises runs from the middle of one low phase to the next, where
    // nothing switches.
    reg        checking;
    integer    cycle;
    integer    edges   [0:1];
    integer    opened  [0:1];
    integer    closed  [0:1];
    integer    reopened[0:1];
    integer    accesses;
    integer    writes;
    integer    shown;

    reg        sampled_ce;
    reg        sampled_we;
    reg        sampled_scan;
    reg [7:0]  sampled_addr;
    reg [63:0] sampled_wdata;
    reg        gate_open;
    reg        was_open;
    reg        high_level;
    reg        low_level;
    integer    mode;

    initial begin
        checking = 1'b0;
        cycle    = 0;
        rises    = 0;
        off_edge = 0;
        unknown  = 0;
        accesses = 0;
        writes   = 0;
        shown    = 0;
        was_open = 1'b0;
        for (int m = 0; m < 2; m = m + 1) begin
            edges[m]    = 0;
            opened[m]   = 0;
            closed[m]   = 0;
            reopened[m] = 0;
            for (int k = 0; k < KINDS; k = k + 1) begin
                failures[m][k] = 0;
                first[m][k]    = 0;
            end
        end
    end

    always @(posedge clk) begin
        sampled_ce    = ce;
        sampled_we    = we;
        sampled_scan  = scan_en;
        sampled_addr  = addr;
        sampled_wdata = wdata;
        gate_open     = sampled_ce | sampled_scan;
        mode          = sampled_scan ? 1 : 0;
        cycle         = cycle + 1;

        if (sampled_ce) begin
            expected_rdata = model[sampled_addr];
            if (sampled_we) begin
                model[sampled_addr] = sampled_wdata;
            end
        end

        #(PERIOD / 4);
        high_level = ram_clk;
        if (checking && rdata !== expected_rdata) begin
            record(mode, READ_DATA, cycle);
            if (shown < SHOWN_READS) begin
                shown = shown + 1;
                $display("FAIL read data in cycle %0d at address %0d: %h, expected %h",
                         cycle, sampled_addr, rdata, expected_rdata);
            end
        end

        #(PERIOD / 2);
        low_level = ram_clk;
        if (checking) begin
            edges[mode] = edges[mode] + 1;
            if (gate_open) begin
                opened[mode] = opened[mode] + 1;
                if (!was_open) begin
                    reopened[mode] = reopened[mode] + 1;
                end
            end else begin
                closed[mode] = closed[mode] + 1;
            end
            if (sampled_ce) begin
                accesses = accesses + 1;
                writes   = writes + sampled_we;
            end

            if (gate_open && rises == 0) begin
                record(mode, MISSING, cycle);
            end
            if (!gate_open && rises != 0) begin
                record(mode, EXTRA, cycle);
            end
            if (rises > 1) begin
                record(mode, GLITCH, cycle);
            end
            if (off_edge != 0) begin
                record(mode, OFF_EDGE, cycle);
            end
            if (unknown != 0) begin
                record(mode, UNKNOWN, cycle);
            end
            if (high_level !== gate_open) begin
                record(mode, HIGH_LEVEL, cycle);
            end
            if (low_level !== 1'b0) begin
                record(mode, LOW_LEVEL, cycle);
            end
        end
        was_open = gate_open;
        rises    = 0;
        off_edge = 0;
        unknown  = 0;
    end

    // ---------------------------------------------------------------- stimulus
    integer seed;
    integer count;
    integer ce_percent;

    task launch;
        begin
            @(posedge clk);
            #(LAUNCH);
        end
    endtask

    // One random access. A quarter of them reuse the last address, so that
    // a write is often read back in the next access.
    task drive_access;
        input integer enable_percent;
        begin
            ce = ($unsigned($random(seed)) % 100) < enable_percent;
            we = $random(seed);
            if (($unsigned($random(seed)) % 4) != 0) begin
                addr = $random(seed);
            end
            wdata = {$random(seed), $random(seed)};
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        scan_en = 1'b0;
        ce      = 1'b0;
        we      = 1'b0;
        addr    = 8'd0;
        wdata   = 64'd0;

        // idle, then checks on
        repeat (IDLE_CYCLES) launch;
        checking = 1'b1;

        // fill every word
        for (count = 0; count < 256; count = count + 1) begin
            launch;
            ce    = 1'b1;
            we    = 1'b1;
            addr  = count;
            wdata = {$random(seed), $random(seed)};
        end

        // Functional traffic. The share of edges with ce high changes every
        // segment, so that long runs of both levels and isolated pulses occur.
        for (count = 0; count < FUNC_CYCLES; count = count + 1) begin
            if (count % SEGMENT == 0) begin
                case ((count / SEGMENT) % 5)
                    0:       ce_percent = 50;
                    1:       ce_percent = 10;
                    2:       ce_percent = 90;
                    3:       ce_percent = 30;
                    default: ce_percent = 70;
                endcase
            end
            launch;
            drive_access(ce_percent);
        end

        // scan shift, gate open at every edge
        for (count = 0; count < SHIFT_CYCLES; count = count + 1) begin
            launch;
            scan_en = 1'b1;
            drive_access(30);
        end

        // scan_en and ce both random
        for (count = 0; count < MIXED_CYCLES; count = count + 1) begin
            launch;
            scan_en = $random(seed);
            drive_access(50);
        end

        launch;
        scan_en = 1'b0;
        ce      = 1'b0;
        we      = 1'b0;
        repeat (IDLE_CYCLES) launch;

        // after the last edge's checks, before the next edge
        #(PERIOD * 0.9 - LAUNCH);
        report;
        $finish;
    end

    // ---------------------------------------------------------------- verdict
    integer total;

    task report;
        begin
            total = 0;
            for (int m = 0; m < 2; m = m + 1) begin
                for (int k = 0; k < KINDS; k = k + 1) begin
                    if (failures[m][k] != 0) begin
                        total = total + 1;
                        $display("FAIL %0s: %0d %0s, first in cycle %0d",
                                 m ? "shift" : "functional", failures[m][k],
                                 kind_text(m, k), first[m][k]);
                    end
                end
            end

            // Too little traffic of one kind would leave the check hollow.
            if (opened[0] < MIN_EDGES || closed[0] < MIN_EDGES || reopened[0] < MIN_EDGES) begin
                total = total + 1;
                $display("FAIL functional: %0d edges open, %0d closed and %0d reopened, expected at least %0d of each",
                         opened[0], closed[0], reopened[0], MIN_EDGES);
            end
            if (edges[1] < MIN_EDGES) begin
                total = total + 1;
                $display("FAIL shift: %0d edges checked, expected at least %0d", edges[1], MIN_EDGES);
            end
            // Checks start at the last idle edge.
            if (edges[0] + edges[1] != cycle - IDLE_CYCLES + 1) begin
                total = total + 1;
                $display("FAIL %0d edges checked out of %0d", edges[0] + edges[1], cycle - IDLE_CYCLES + 1);
            end

            if (total == 0) begin
                $display("BANKGATE PASS: %0d functional edges (%0d with ce high, %0d with ce low), %0d shift edges, %0d accesses (%0d writes) against the reference",
                         edges[0], opened[0], closed[0], edges[1], accesses, writes);
            end else begin
                $display("BANKGATE FAIL: %0d kinds of failure", total);
                $error("bank clock gate check failed");
            end
        end
    endtask

endmodule
