// ============================================================================
// scan_shift_tb.sv : random shift through every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CYCLES    = 2400;
  parameter int SNAPSHOTS = 32;

  logic         core_clk = 1'b0;
  logic         rst_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [7:0]   ig_valid;
  logic [255:0] ig_data;
  logic [127:0] ig_side;
  logic [7:0]   eg_credit;
  wire  [15:0]  scan_out;
  wire  [7:0]   ig_credit;
  wire  [7:0]   eg_valid;
  wire  [255:0] eg_data;
  wire  [127:0] eg_side;
  wire          mgmt_error;
  wire          mgmt_idle;

  ccr dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .ig_valid   (ig_valid),
    .ig_data    (ig_data),
    .ig_side    (ig_side),
    .ig_credit  (ig_credit),
    .eg_valid   (eg_valid),
    .eg_data    (eg_data),
    .eg_side    (eg_side),
    .eg_credit  (eg_credit),
    .mgmt_error (mgmt_error),
    .mgmt_idle  (mgmt_idle)
  );

  // ---------------------------------------------------------------- flop probes
  // Generated from the netlist: FLOPS, PROBE_WORDS and the QN of every scan
  // flop on probe, padded to whole 4096-bit words for $fwrite.
  `include "scan_shift_probes.svh"

  // ---------------------------------------------------------------- shift
  // Reset stays released and the link inputs toggle at random, so only
  // scan_en on the clock gates' test enable keeps the gated flops shifting.
  initial begin
    string path;
    int    dump;

    if (!$value$plusargs("dump=%s", path)) begin
      $fatal(1, "no +dump=FILE given");
    end
    dump = $fopen(path, "w");
    if (dump == 0) begin
      $fatal(1, "cannot write %s", path);
    end
    $fwrite(dump, "flops %0d cycles %0d snapshots %0d\n", FLOPS, CYCLES, SNAPSHOTS);

    rst_n   = 1'b1;
    scan_en = 1'b1;

    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      scan_in   = 16'($urandom);
      ig_valid  = 8'($urandom);
      ig_data   = {8{$urandom}};
      ig_side   = {4{$urandom}};
      eg_credit = 8'($urandom);
      #4;
      $fwrite(dump, "cycle %0d in %h out %h\n", cycle, scan_in, scan_out);
      core_clk = 1'b1;
      #5;
      if (cycle > CYCLES - SNAPSHOTS) begin
        $fwrite(dump, "snap %0d ", cycle);
        for (int word = PROBE_WORDS - 1; word >= 0; word--) begin
          $fwrite(dump, "%h", probe[word * 4096 +: 4096]);
        end
        $fwrite(dump, "\n");
      end
      core_clk = 1'b0;
      #1;
    end

    $fwrite(dump, "end %0d\n", CYCLES);
    $fclose(dump);
    $finish;
  end

endmodule
