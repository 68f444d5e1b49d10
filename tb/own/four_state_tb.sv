// ============================================================================
// four_state_tb.sv : unknown control outputs after reset, Icarus
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  parameter int RESET_CYCLES = 4;
  parameter int IDLE_CYCLES  = 8;
  parameter int DRAIN_CYCLES = 100;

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

  // ---------------------------------------------------------------- inputs held at X
  // +x_ig_valid=N or +x_eg_credit=N leaves that one input bit unknown for the
  // whole run, which the self-test uses as its broken case.
  int x_ig_valid  = -1;
  int x_eg_credit = -1;

  function automatic logic [7:0] with_x(input logic [7:0] value, input int bit_index);
    logic [7:0] result;
    result = value;
    if (bit_index >= 0) begin
      result[bit_index] = 1'bx;
    end
    return result;
  endfunction

  // ---------------------------------------------------------------- flits
  function automatic logic [15:0] sideband(input logic [1:0] op, input logic [3:0] group,
                                           input logic [2:0] rank, input logic [4:0] chunk,
                                           input logic last);
    logic [15:0] side;
    side = {op, group, rank, chunk, last, 1'b0};
    side[0] = ^side[15:1];
    return side;
  endfunction

  function automatic logic [31:0] table_entry(input logic [7:0] mask, input logic gather,
                                              input logic [3:0] base, input logic [4:0] count);
    return {14'b0, count, base, gather, mask};
  endfunction

  task automatic send(input int link, input logic [15:0] side, input logic [31:0] data);
    ig_valid = with_x(8'b1 << link, x_ig_valid);
    ig_side[16 * link +: 16] = side;
    ig_data[32 * link +: 32] = data;
    @(negedge core_clk);
    ig_valid = with_x(8'b0, x_ig_valid);
    ig_side = '0;
    ig_data = '0;
  endtask

  // ---------------------------------------------------------------- clock
  always #5 core_clk = ~core_clk;

  // ---------------------------------------------------------------- egress credits
  // Every flit sent is returned one cycle later.
  always @(posedge core_clk) begin
    eg_credit <= with_x(rst_n === 1'b1 ? eg_valid : 8'b0, x_eg_credit);
  end

  // ---------------------------------------------------------------- checks
  // Control outputs are checked at every negedge from the last reset edge on.
  // Sideband and data count only while their valid is high. The reduction
  // XOR stands in for $isunknown, which Icarus misreads on these nets.
  logic checking = 1'b0;
  int   cycles_checked = 0;
  int   unknown_control = 0;
  int   unknown_data = 0;
  int   egress_flits [8];
  int   ingress_credits = 0;
  int   first_known = -1;
  int   cycle = 0;

  always @(negedge core_clk) begin
    cycle++;
    if (first_known < 0 && (^{ig_credit, eg_valid, mgmt_error, mgmt_idle}) !== 1'bx) begin
      first_known = cycle;
    end
    if (checking) begin
      cycles_checked++;
      if ((^{ig_credit, eg_valid, mgmt_error, mgmt_idle}) === 1'bx) begin
        unknown_control++;
        if (unknown_control <= 5) begin
          $display("UNKNOWN cycle %0d ig_credit %b eg_valid %b mgmt_error %b mgmt_idle %b",
                   cycle, ig_credit, eg_valid, mgmt_error, mgmt_idle);
        end
      end
      for (int port = 0; port < 8; port++) begin
        if (eg_valid[port] === 1'b1) begin
          egress_flits[port]++;
          if ((^{eg_side[16 * port +: 16], eg_data[32 * port +: 32]}) === 1'bx) begin
            unknown_data++;
            $display("UNKNOWN DATA cycle %0d port %0d eg_side %h eg_data %h",
                     cycle, port, eg_side[16 * port +: 16], eg_data[32 * port +: 32]);
          end
        end
      end
      for (int link = 0; link < 8; link++) begin
        ingress_credits += (ig_credit[link] === 1'b1);
      end
    end
  end

  // ---------------------------------------------------------------- run
  initial begin
    void'($value$plusargs("x_ig_valid=%d", x_ig_valid));
    void'($value$plusargs("x_eg_credit=%d", x_eg_credit));
    for (int port = 0; port < 8; port++) begin
      egress_flits[port] = 0;
    end

    rst_n     = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    ig_valid  = with_x(8'b0, x_ig_valid);
    ig_data   = '0;
    ig_side   = '0;
    eg_credit = with_x(8'b0, x_eg_credit);

    repeat (RESET_CYCLES) @(posedge core_clk);
    #1 checking = 1'b1;
    @(negedge core_clk);
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(negedge core_clk);

    // group 0 reduce-scatter of rank 0 alone, group 1 all-gather of ranks 0 and 1
    send(0, sideband(2'd3, 4'd0, 3'd0, 5'd0, 1'b0), table_entry(8'h01, 1'b0, 4'd0, 5'd1));
    send(0, sideband(2'd3, 4'd1, 3'd0, 5'd0, 1'b0), table_entry(8'h03, 1'b1, 4'd1, 5'd1));
    send(0, sideband(2'd0, 4'd0, 3'd0, 5'd0, 1'b1), 32'h4000_3f80);
    send(0, sideband(2'd1, 4'd1, 3'd0, 5'd0, 1'b1), 32'h1234_5678);
    repeat (DRAIN_CYCLES) @(negedge core_clk);

    $display("FOUR STATE cycles %0d checked %0d unknown_control %0d unknown_data %0d first_known %0d ingress_credits %0d egress %0d %0d %0d %0d %0d %0d %0d %0d error %b idle %b",
             cycle, cycles_checked, unknown_control, unknown_data, first_known, ingress_credits,
             egress_flits[0], egress_flits[1], egress_flits[2], egress_flits[3],
             egress_flits[4], egress_flits[5], egress_flits[6], egress_flits[7],
             mgmt_error, mgmt_idle);
    $finish;
  end

endmodule
