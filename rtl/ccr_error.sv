// ============================================================================
// ccr_error.sv : sticky error flag for the management port
// ============================================================================

module ccr_error #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] check,
  output logic             mgmt_error
);

  // The keep on the process stops synthesis from merging the copies of
  // different units into one register with a fan-out across the die.
  (* keep *) logic reset_local_n;

  (* keep *) always_ff @(posedge clk) begin
    reset_local_n <= rst_n;
  end

  // Runs on the ungated clock beside the south pins, so the flag cannot be
  // lost behind a closed clock gate.
  logic sticky;

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      sticky <= 1'b0;
    end else if (|check) begin
      sticky <= 1'b1;
    end
  end

  assign mgmt_error = sticky;

endmodule
