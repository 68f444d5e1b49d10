// ============================================================================
// ccr_egress_pull_choice.sv : pull choice of one egress port
// ============================================================================

module ccr_egress_pull_choice (
  input  logic       credit_two,
  input  logic       credit_one,
  input  logic       link_credit,
  input  logic [6:0] pick_window,
  input  logic [6:0] pick_beyond,
  output logic [5:0] choice,
  output logic       other
);

  logic credits_cover;

  assign credits_cover   = credit_two || (credit_one && link_credit);
  assign {other, choice} = credits_cover ? pick_beyond : pick_window;

endmodule
