// ============================================================================
// ccr_clock_gate.sv : wrapper of the kit integrated clock gate
// ============================================================================

module ccr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The caller forces enable high while rst_n is low.
  ICGx1_ASAP7_75t_R u_cell (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
