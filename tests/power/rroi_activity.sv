// ============================================================================
// rroi_activity.sv : toggle activity and bank enables of a bench run
// ============================================================================

`timescale 1ns/1ps

// A second top beside the unchanged testbench. The dump covers the whole
// run, power-up and latency probe included, so that rates are taken over
// the same span as the bench's clock count.
module rroi_activity;

  string  saif_file;
  longint cycles = 0;

  initial begin
    if (!$value$plusargs("saif=%s", saif_file))
      $fatal(1, "ACTIVITY FAIL no +saif=FILE given");
    $dumpfile(saif_file);
    $dumpvars(0, rroi_tb.dut);
  end

  always @(posedge rroi_tb.clk)
    cycles++;

  final
    $display("ACTIVITY run cycles %0d time_ns %0.3f", cycles, $realtime);

endmodule

// ---------------------------------------------------------------- per bank
// Bound into every SRAM instance. The enable is sampled on the falling edge
// of the bench clock, half a cycle before the SRAM samples it, because the
// SRAM's own clock may be gated.
module rroi_bank_activity (
    input wire clk,
    input wire ce_in
);

  longint enabled = 0;
  longint rises   = 0;

  always @(negedge rroi_tb.clk)
    if (ce_in === 1'b1)
      enabled++;

  always @(posedge clk)
    rises++;

  final
    $display("ACTIVITY bank %m enabled %0d clock_rises %0d", enabled, rises);

endmodule

bind fakeram_256x64 rroi_bank_activity u_activity (
    .clk   (clk),
    .ce_in (ce_in)
);
