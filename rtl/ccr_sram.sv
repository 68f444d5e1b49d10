// ============================================================================
// ccr_sram.sv : wrapper of the 128x64 two-port SRAM macro
// ============================================================================

module ccr_sram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        write_low,
  input  logic        write_high
);

  // The bit mask is driven as two nets, one per half row.
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({{32{write_high}}, {32{write_low}}})
  );

endmodule
