// ============================================================================
// ccr_admit.sv : single-cycle bank admission, window and round robin
// ============================================================================

module ccr_admit #(
  parameter int NUM_PORTS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [NUM_PORTS-1:0]      request_eligible,
  input  logic [NUM_PORTS-1:0][7:0] request_row,
  input  logic [NUM_PORTS-1:0]      request_gather,
  input  logic [NUM_PORTS-1:0]      request_close,
  input  logic [NUM_PORTS-1:0]      next_full,
  input  logic [NUM_PORTS-1:0][7:0] next_row,
  input  logic [NUM_PORTS-1:0]      next_gather,
  input  logic [NUM_PORTS-1:0]      next_first,
  input  logic [NUM_PORTS-1:0]      next_close,
  input  logic [NUM_PORTS-1:0]      next_sram,
  input  logic [1:0]                writeback_next,
  output logic [NUM_PORTS-1:0]      grant,
  output logic                      grant_valid
);

  localparam int PAIRS = NUM_PORTS * (NUM_PORTS - 1) / 2;

  // position of the pair low < high in the pair vectors
  function automatic int pair(input int low, input int high);
    pair = low * NUM_PORTS - low * (low + 1) / 2 + high - low - 1;
  endfunction

  // ==========================================================================
  // Holds of the next flits
  // ==========================================================================

  // The window's newer row is still in the request register that was granted,
  // because a port refills its register one edge after its grant at the
  // earliest. So is the slot of a first flit just granted. A pair compare of
  // the registers' next contents, taken with this cycle's grant, is therefore
  // enough. A pair holds either port when the other is granted.
  logic [PAIRS-1:0] pair_hold;

  always_comb begin
    for (int low = 0; low < NUM_PORTS; low++) begin
      for (int high = low + 1; high < NUM_PORTS; high++) begin
        logic same_slot;
        logic same_row;
        logic both_reduce;
        logic both_first;
        same_slot   = (next_row[low][7:4] == next_row[high][7:4]);
        same_row    = same_slot & (next_row[low][3:0] == next_row[high][3:0]);
        both_reduce = ~next_gather[low] & ~next_close[low] & ~next_gather[high] & ~next_close[high];
        both_first  = next_first[low] & next_first[high];
        pair_hold[pair(low, high)] = (both_reduce & same_row) | (both_first & same_slot);
      end
    end
  end

  // Holds of a port's own flit: the window's older row, and a shard write
  // that would meet a write-back on its SRAM.
  logic                 window_valid;
  logic [7:0]           window_row;
  logic [NUM_PORTS-1:0] own_hold;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic window_hit;
      logic write_hold;
      window_hit  = ~next_gather[p] & ~next_close[p] & window_valid & (next_row[p] == window_row);
      write_hold  = next_gather[p] & ~next_close[p] & writeback_next[next_sram[p]];
      own_hold[p] = window_hit | write_hold;
    end
  end

  // ==========================================================================
  // Masks
  // ==========================================================================

  // Masks 2 to 4 are judged at the end of the cycle before, once that cycle's
  // grant is known, so the admission cycle only adds the eligibility. A port
  // granted at the edge is empty after it.
  logic [NUM_PORTS-1:0] unheld;
  logic [NUM_PORTS-1:0] unheld_next;
  logic [NUM_PORTS-1:0] ready;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic pair_held;
      pair_held = 1'b0;
      for (int q = 0; q < NUM_PORTS; q++) begin
        if (q < p) begin
          pair_held = pair_held | (grant[q] & pair_hold[pair(q, p)]);
        end else if (q > p) begin
          pair_held = pair_held | (grant[q] & pair_hold[pair(p, q)]);
        end
      end
      unheld_next[p] = next_full[p] & ~own_hold[p] & ~grant[p] & ~pair_held;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unheld <= '0;
    end else begin
      unheld <= unheld_next;
    end
  end

  assign ready = request_eligible & unheld;

  // ==========================================================================
  // Round robin, one-hot grant
  // ==========================================================================

  // ahead[pair(j, p)] is set when port j comes before port p > j.
  logic [PAIRS-1:0] ahead;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < NUM_PORTS; j++) begin
        if (j < p) begin
          blocked = blocked | (ready[j] & ahead[pair(j, p)]);
        end else if (j > p) begin
          blocked = blocked | (ready[j] & ~ahead[pair(p, j)]);
        end
      end
      grant[p] = ready[p] & ~blocked;
    end
  end

  assign grant_valid = |ready;

  // After a grant to port g the order starts at g + 1, so j < p keeps j first
  // unless j <= g < p.
  logic [PAIRS-1:0] ahead_next;
  always_comb begin
    for (int j = 0; j < NUM_PORTS; j++) begin
      for (int p = j + 1; p < NUM_PORTS; p++) begin
        ahead_next[pair(j, p)] = ~(|(grant & ((NUM_PORTS'(1) << p) - (NUM_PORTS'(1) << j))));
      end
    end
  end

  // granted row and kind
  logic [7:0]           granted_row;
  logic [NUM_PORTS-1:0] reduce_row;
  assign reduce_row = ~request_gather & ~request_close;
  always_comb begin
    granted_row = 8'd0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      granted_row = granted_row | (request_row[p] & {8{grant[p]}});
    end
  end

  // ==========================================================================
  // Order and window update
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead        <= {PAIRS{1'b1}};
      window_valid <= 1'b0;
    end else begin
      if (grant_valid) begin
        ahead <= ahead_next;
      end
      window_valid <= |(grant & reduce_row);
    end
  end

  always_ff @(posedge clk) begin
    window_row <= granted_row;
  end

endmodule
