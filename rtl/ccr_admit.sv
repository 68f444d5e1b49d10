// ============================================================================
// ccr_admit.sv : single-cycle bank admission, window and round robin
// ============================================================================

module ccr_admit #(
  parameter int NUM_PORTS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [NUM_PORTS-1:0]      request_valid,
  input  logic [NUM_PORTS-1:0]      request_eligible,
  input  logic [NUM_PORTS-1:0][7:0] request_row,
  input  logic [NUM_PORTS-1:0]      request_gather,
  input  logic [NUM_PORTS-1:0]      request_first,
  input  logic [NUM_PORTS-1:0]      request_close,
  input  logic [1:0]                writeback_due,
  output logic [NUM_PORTS-1:0]      grant,
  output logic                      grant_valid
);

  // ports below index i, as a mask
  function automatic logic [NUM_PORTS-1:0] lower_or(input logic [NUM_PORTS-1:0] value);
    logic [NUM_PORTS-1:0] spread;
    spread = value << 1;
    for (int step = 1; step < NUM_PORTS; step = step * 2) begin
      spread = spread | (spread << step);
    end
    lower_or = spread;
  endfunction

  // The window holds the rows of the reduce grants of the last two cycles,
  // counted in cycles and not in grants, so a held row is always released.
  logic [1:0]      window_valid;
  logic [1:0][7:0] window_row;

  // A first flit to the slot just claimed is held for one cycle, because
  // its registered eligibility was computed before that claim.
  logic       claim_valid;
  logic [3:0] claim_slot;

  // ports at or after the round-robin pointer
  logic [NUM_PORTS-1:0] pointer_mask;

  // ==========================================================================
  // Masks
  // ==========================================================================

  logic [NUM_PORTS-1:0] reduce_row;
  logic [NUM_PORTS-1:0] gather_row;
  logic [NUM_PORTS-1:0] in_window;
  logic [NUM_PORTS-1:0] claim_held;
  logic [NUM_PORTS-1:0] write_held;
  logic [NUM_PORTS-1:0] ready;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [7:0] row;
      row           = request_row[p];
      reduce_row[p] = ~request_gather[p] & ~request_close[p];
      gather_row[p] = request_gather[p] & ~request_close[p];
      in_window[p]  = reduce_row[p] & ((window_valid[0] & (row == window_row[0])) | (window_valid[1] & (row == window_row[1])));
      claim_held[p] = request_first[p] & claim_valid & (row[7:4] == claim_slot);
      write_held[p] = gather_row[p] & writeback_due[row[0]];
      ready[p]      = request_valid[p] & request_eligible[p] & ~in_window[p] & ~claim_held[p] & ~write_held[p];
    end
  end

  // ==========================================================================
  // Round robin, one-hot grant
  // ==========================================================================

  logic [NUM_PORTS-1:0] ready_upper;
  logic [NUM_PORTS-1:0] pick_upper;
  logic [NUM_PORTS-1:0] pick_any;
  assign ready_upper = ready & pointer_mask;
  assign pick_upper  = ready_upper & ~lower_or(ready_upper);
  assign pick_any    = ready & ~lower_or(ready);
  assign grant       = (|ready_upper) ? pick_upper : pick_any;
  assign grant_valid = |ready;

  // granted row and kind
  logic [7:0] granted_row;
  logic       granted_reduce;
  logic       granted_first;
  always_comb begin
    granted_row = 8'd0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      granted_row = granted_row | (request_row[p] & {8{grant[p]}});
    end
  end
  assign granted_reduce = |(grant & reduce_row);
  assign granted_first  = |(grant & request_first);

  // ==========================================================================
  // Pointer, window and claim update
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_mask <= {NUM_PORTS{1'b1}};
      window_valid <= 2'b00;
      claim_valid  <= 1'b0;
    end else begin
      if (grant_valid) begin
        pointer_mask <= lower_or(grant);
      end
      window_valid <= {window_valid[0], granted_reduce};
      claim_valid  <= granted_first;
    end
  end

  always_ff @(posedge clk) begin
    window_row[1] <= window_row[0];
    window_row[0] <= granted_row;
    claim_slot    <= granted_row[7:4];
  end

endmodule
