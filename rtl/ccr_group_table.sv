// ============================================================================
// ccr_group_table.sv : sixteen group entries, shared checked write port
// ============================================================================

module ccr_group_table
  import ccr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic         [NUM_LINKS-1:0][3:0] read_group,
  output group_entry_t [NUM_LINKS-1:0]      read_entry,

  input  table_write_t [NUM_LINKS-1:0]      write,
  output logic         [NUM_LINKS-1:0]      write_done,

  input  logic         [NUM_LINKS-1:0]      input_data,
  input  logic         [NUM_LINKS-1:0][3:0] input_group,
  input  logic         [NUM_LINKS-1:0][NUM_GROUPS-1:0] held_groups,
  input  logic         [NUM_GROUPS-1:0]     group_busy,
  input  logic         [NUM_GROUPS-1:0]     request_groups,

  output logic                              error
);

  // slots base to base + count - 1, as a mask
  function automatic logic [NUM_SLOTS-1:0] slot_range(input logic [3:0] base, input logic [4:0] count);
    logic [5:0] range_end;
    range_end = 6'(base) + 6'(count);
    for (int s = 0; s < NUM_SLOTS; s++) begin
      slot_range[s] = (6'(s) >= 6'(base)) && (6'(s) < range_end);
    end
  endfunction

  // The keep on the process stops synthesis from merging the copies of
  // different units into one register with a fan-out across the die.
  (* keep *) logic reset_local_n;

  (* keep *) always_ff @(posedge clk) begin
    reset_local_n <= rst_n;
  end

  // ==========================================================================
  // Entries and read ports
  // ==========================================================================

  group_entry_t [NUM_GROUPS-1:0] entry;

  always_comb begin
    for (int p = 0; p < NUM_LINKS; p++) begin
      read_entry[p] = '0;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        read_entry[p] = read_entry[p] | (entry[g] & {$bits(group_entry_t){read_group[p] == 4'(g)}});
      end
    end
  end

  // ==========================================================================
  // Slot map
  // ==========================================================================

  // Registered one edge behind the entries. The port takes a write only after
  // the previous one has left the check, so the map already shows it.
  logic [NUM_SLOTS-1:0]      slot_held;
  logic [NUM_SLOTS-1:0][3:0] slot_owner;
  logic [NUM_SLOTS-1:0]      held_next;
  logic [NUM_SLOTS-1:0][3:0] owner_next;

  // Valid entries never overlap, so each held slot has exactly one owner.
  always_comb begin
    held_next  = '0;
    owner_next = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      logic [NUM_SLOTS-1:0] covered;
      covered   = (entry[g].mask != 8'd0) ? slot_range(entry[g].base, entry[g].count) : '0;
      held_next = held_next | covered;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        owner_next[s] = owner_next[s] | ({4{covered[s]}} & 4'(g));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      slot_held  <= '0;
      slot_owner <= '0;
    end else begin
      slot_held  <= held_next;
      slot_owner <= owner_next;
    end
  end

  // ==========================================================================
  // Groups in use
  // ==========================================================================

  logic [NUM_GROUPS-1:0] in_use;

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      in_use <= '0;
    end else begin
      logic [NUM_GROUPS-1:0] sources;
      sources = group_busy | request_groups;
      for (int l = 0; l < NUM_LINKS; l++) begin
        sources = sources | held_groups[l];
      end
      in_use <= sources;
    end
  end

  // ==========================================================================
  // Take, round-robin over the links
  // ==========================================================================

  logic                       first_valid;
  logic [NUM_LINKS-1:0]       first_link;
  logic [3:0]                 first_group;
  group_entry_t               first_entry;

  logic                       second_valid;
  logic [NUM_LINKS-1:0]       second_link;
  logic [3:0]                 second_group;
  group_entry_t               second_entry;
  group_entry_t               second_current;
  logic                       second_current_valid;
  logic                       second_same;
  logic                       second_fault;

  logic [$clog2(NUM_LINKS)-1:0] next_link;
  logic [NUM_LINKS-1:0]         request;
  logic                         take;
  logic [$clog2(NUM_LINKS)-1:0] taken;

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      request[l] = write[l].valid && !first_valid && !second_valid;
    end
  end

  // first requesting link at or after the pointer
  always_comb begin
    take  = 1'b0;
    taken = '0;
    for (int k = NUM_LINKS - 1; k >= 0; k--) begin
      logic [$clog2(NUM_LINKS)-1:0] link;
      link = next_link + ($clog2(NUM_LINKS))'(k);
      if (request[link]) begin
        take  = 1'b1;
        taken = link;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      next_link   <= '0;
      first_valid <= 1'b0;
      first_link  <= '0;
    end else begin
      if (take) begin
        next_link <= taken + 1'b1;
      end
      first_valid <= take;
      first_link  <= take ? (NUM_LINKS'(1) << taken) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      first_group <= write[taken].group;
      first_entry <= write[taken].entry;
    end
  end

  // ==========================================================================
  // First check: range, overlap and repeat
  // ==========================================================================

  group_entry_t         current;
  logic                 current_valid;
  logic                 has_range;
  logic                 bad_range;
  logic [NUM_SLOTS-1:0] write_range;
  logic                 overlap;

  always_comb begin
    current = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      current = current | (entry[g] & {$bits(group_entry_t){first_group == 4'(g)}});
    end
  end

  assign current_valid = current.mask != 8'd0;
  assign has_range     = first_entry.mask != 8'd0;
  assign bad_range     = (first_entry.count == 5'd0)
                      || (first_entry.count > 5'd16)
                      || ((6'(first_entry.base) + 6'(first_entry.count)) > 6'd16);
  assign write_range   = slot_range(first_entry.base, first_entry.count);

  always_comb begin
    overlap = 1'b0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (write_range[s] && slot_held[s] && (slot_owner[s] != first_group)) begin
        overlap = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      second_valid <= 1'b0;
      second_link  <= '0;
    end else begin
      second_valid <= first_valid;
      second_link  <= first_link;
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid) begin
      second_group         <= first_group;
      second_entry         <= first_entry;
      second_current       <= current;
      second_current_valid <= current_valid;
      second_same          <= current_valid && (current == first_entry);
      second_fault         <= has_range && (bad_range || overlap);
    end
  end

  // ==========================================================================
  // Second check: group in use, apply or drop
  // ==========================================================================

  // Flits in the input registers are decoded in this cycle against the old
  // entry, so they count here directly. The registered vector covers every
  // chunk decoded before this cycle.
  logic input_hit;
  logic busy;
  logic apply;
  logic drop;

  always_comb begin
    input_hit = 1'b0;
    for (int l = 0; l < NUM_LINKS; l++) begin
      if (input_data[l] && (input_group[l] == second_group)) begin
        input_hit = 1'b1;
      end
    end
  end

  assign busy  = second_current_valid && (in_use[second_group] || input_hit);
  assign apply = second_valid && !second_same && !second_fault && !busy;
  assign drop  = second_valid && !second_same && (second_fault || busy);

  assign write_done = second_link & {NUM_LINKS{second_valid}};

  group_entry_t entry_next;

  assign entry_next = apply ? second_entry : second_current;

  // The gate opens for the entry that the second stage holds, from registers.
  // The apply decision only selects the value at D.
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_entry
    logic         gated_clk;
    group_entry_t value;

    ccr_clock_gate u_gate (
      .clk         (clk),
      .enable      ((second_valid && (second_group == 4'(g))) || !reset_local_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!reset_local_n) begin
        value <= '0;
      end else begin
        value <= entry_next;
      end
    end

    assign entry[g] = value;
  end

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      error <= 1'b0;
    end else begin
      error <= drop;
    end
  end

endmodule
