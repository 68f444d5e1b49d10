// ============================================================================
// ccr_group_table.sv : sixteen group entries, eight read ports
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
  input  logic         [NUM_GROUPS-1:0]     group_busy,
  input  logic         [NUM_GROUPS-1:0]     request_groups,
  input  logic         [NUM_LINKS-1:0][NUM_GROUPS-1:0] held_groups,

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

  // ==========================================================================
  // Entries
  // ==========================================================================

  group_entry_t [NUM_GROUPS-1:0] entry;
  group_entry_t [NUM_GROUPS-1:0] entry_next;
  logic         [NUM_GROUPS-1:0] entry_write;
  logic         [NUM_GROUPS-1:0] entry_presented;

  // read ports, one-hot select
  always_comb begin
    for (int p = 0; p < NUM_LINKS; p++) begin
      read_entry[p] = '0;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        read_entry[p] = read_entry[p] | (entry[g] & {$bits(group_entry_t){read_group[p] == 4'(g)}});
      end
    end
  end

  // ==========================================================================
  // Slots held by valid entries
  // ==========================================================================

  // Valid entries never overlap, so each held slot has exactly one owner.
  logic [NUM_SLOTS-1:0]      held;
  logic [NUM_SLOTS-1:0][3:0] owner;

  always_comb begin
    held  = '0;
    owner = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      logic [NUM_SLOTS-1:0] covered;
      covered = (entry[g].mask != 8'd0) ? slot_range(entry[g].base, entry[g].count) : '0;
      held  = held | covered;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        owner[s] = owner[s] | ({4{covered[s]}} & 4'(g));
      end
    end
  end

  // ==========================================================================
  // Write checks
  // ==========================================================================

  logic [NUM_LINKS-1:0][NUM_SLOTS-1:0] write_range;
  logic [NUM_LINKS-1:0]                has_range;
  logic [NUM_LINKS-1:0]                same;
  logic [NUM_LINKS-1:0]                accept;
  logic [NUM_LINKS-1:0]                reject;
  logic [NUM_GROUPS-1:0]               in_use;

  // Claimed slots, and chunks between decode and claim on any link. Every
  // term comes from a register, or from ingress logic beside the table, to
  // keep the bank strip out of this path. A group counts only while its entry
  // is valid, so that a data flit dropped at decode for an invalid group does
  // not hold back that group's first write.
  always_comb begin
    in_use = group_busy | request_groups;
    for (int k = 0; k < NUM_LINKS; k++) begin
      in_use = in_use | held_groups[k];
    end
    for (int g = 0; g < NUM_GROUPS; g++) begin
      in_use[g] = in_use[g] && (entry[g].mask != 8'd0);
    end
  end

  // A write that repeats the valid entry is accepted and changes nothing.
  // The link's read port already addresses the written group, because both
  // take the group field of the same sideband.
  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      same[l] = write[l].valid && (read_entry[l].mask != 8'd0) && (read_entry[l] == write[l].entry);
    end
  end

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      has_range[l]   = write[l].entry.mask != 8'd0;
      write_range[l] = slot_range(write[l].entry.base, write[l].entry.count);
    end
  end

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      logic [3:0] group;
      logic [4:0] count;
      logic       bad_range;
      logic       busy;
      logic       overlap;

      group     = write[l].group;
      count     = write[l].entry.count;
      bad_range = (count == 5'd0) || (count > 5'd16) || ((6'(write[l].entry.base) + 6'(count)) > 6'd16);

      busy = in_use[group];

      // slots of other valid entries
      overlap = 1'b0;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (write_range[l][s] && held[s] && (owner[s] != group)) begin
          overlap = 1'b1;
        end
      end

      // writes of lower links in the same cycle, accepted or not
      for (int k = 0; k < l; k++) begin
        if (write[k].valid && has_range[k] && (write[k].group != group) && (|(write_range[k] & write_range[l]))) begin
          overlap = 1'b1;
        end
      end

      accept[l] = write[l].valid && !same[l] && !busy && !(has_range[l] && (bad_range || overlap));
      reject[l] = write[l].valid && !same[l] && !accept[l];
    end
  end

  // ==========================================================================
  // Update, higher link last
  // ==========================================================================

  logic [NUM_LINKS-1:0] land;

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      land[l] = accept[l];
      for (int k = l + 1; k < NUM_LINKS; k++) begin
        if (accept[k] && (write[k].group == write[l].group)) begin
          land[l] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      entry_presented[g] = 1'b0;
      entry_write[g]     = 1'b0;
      entry_next[g]      = '0;
      for (int l = 0; l < NUM_LINKS; l++) begin
        logic select;
        select             = land[l] && (write[l].group == 4'(g));
        entry_presented[g] = entry_presented[g] | (write[l].valid && (write[l].group == 4'(g)));
        entry_write[g]     = entry_write[g] | select;
        entry_next[g]      = entry_next[g] | (write[l].entry & {$bits(group_entry_t){select}});
      end
    end
  end

  // The gate opens for any write presented to the entry, and the accept
  // decision selects at D. The checks are too deep for an enable, whose clock
  // gate is clocked one tree level early.
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_entry
    logic         gated_clk;
    group_entry_t value;

    ccr_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_presented[g] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else if (entry_write[g]) begin
        value <= entry_next[g];
      end
    end

    assign entry[g] = value;
  end

  // ==========================================================================
  // Error
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else begin
      error <= |reject;
    end
  end

endmodule
