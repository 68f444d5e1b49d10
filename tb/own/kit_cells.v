// ============================================================================
// kit_cells.v : kit cells with no function in the Liberty
// ============================================================================

`timescale 1ns/1ps

// ---------------------------------------------------------------- clock gate
// Latch open while CLK is low, so an enable change during the high phase
// waits for the next cycle.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// ---------------------------------------------------------------- physical only
module TAPCELL_ASAP7_75t_L ();
endmodule
