// ============================================================================
// ccr_tb.sv : self-checking top-level testbench of ccr
// ============================================================================

`timescale 1ns/1ps

module ccr_tb;
  import ccr_tb_bench::*;

  // ---------------------------------------------------------------- ports
  real          period_ns;
  logic         core_clk;
  logic         rst_n;
  logic [7:0]   ig_valid;
  logic [255:0] ig_data;
  logic [127:0] ig_side;
  logic [7:0]   ig_credit;
  logic [7:0]   eg_valid;
  logic [255:0] eg_data;
  logic [127:0] eg_side;
  logic [7:0]   eg_credit;
  logic         mgmt_error;
  logic         mgmt_idle;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  ccr dut (
    .ig_valid   (ig_valid),
    .ig_data    (ig_data),
    .ig_side    (ig_side),
    .ig_credit  (ig_credit),
    .eg_valid   (eg_valid),
    .eg_data    (eg_data),
    .eg_side    (eg_side),
    .eg_credit  (eg_credit),
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .mgmt_error (mgmt_error),
    .mgmt_idle  (mgmt_idle),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------- bench
  Bench bench;

  initial begin
    bench     = new();
    core_clk  = 1'b0;
    rst_n     = 1'b0;
    ig_valid  = '0;
    ig_data   = '0;
    ig_side   = '0;
    eg_credit = '0;
    scan_en   = 1'b0;
    scan_in   = '0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      bench.run();
    join
  end

  // Inputs change only just after a rising edge, as from the partners' registers.
  always @(posedge core_clk) begin
    bench.clock_edge(rst_n, ig_credit, eg_valid, eg_data, eg_side, mgmt_error, mgmt_idle);
    rst_n     <= bench.drive_reset_n;
    ig_valid  <= bench.drive_valid;
    ig_data   <= bench.drive_data;
    ig_side   <= bench.drive_side;
    eg_credit <= bench.drive_credit;
  end

  always @(negedge core_clk) ->bench.tick;

endmodule
