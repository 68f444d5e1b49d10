// ============================================================================
// ccr_ingress.sv : one ingress link, decode, buffer and credits
// ============================================================================

module ccr_ingress
  import ccr_pkg::*;
#(
  parameter int LINK      = 0,
  parameter int NUM_BANKS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 link_valid,
  input  logic [31:0]          link_data,
  input  logic [15:0]          link_side,
  output logic                 link_credit,

  output logic [3:0]           table_group,
  input  group_entry_t         table_entry,
  output table_write_t         table_write,

  output logic [NUM_GROUPS-1:0] held_groups,

  output request_t             head,
  output logic                 head_valid,
  input  logic [NUM_BANKS-1:0] req_full,

  output logic                 idle,
  output logic [2:0]           error
);

  localparam logic [2:0] RANK = 3'(LINK);

  function automatic logic [NUM_GROUPS-1:0] group_bit(input logic [3:0] group);
    group_bit = NUM_GROUPS'(1) << group;
  endfunction

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic        in_valid;
  logic [31:0] in_data;
  logic [15:0] in_side;

  always_ff @(posedge clk) begin
    in_valid <= rst_n && link_valid;
    in_data  <= link_data;
    in_side  <= link_side;
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic [1:0] op;
  logic [3:0] group;
  logic [2:0] rank;
  logic [4:0] chunk;
  logic       last;
  logic       parity_ok;

  assign op        = in_side[15:14];
  assign group     = in_side[13:10];
  assign rank      = in_side[9:7];
  assign chunk     = in_side[6:2];
  assign last      = in_side[1];
  assign parity_ok = !(^in_side);

  assign table_group = group;

  // open chunk state
  logic       open_valid;
  logic [3:0] open_group;
  logic       open_gather;
  logic [4:0] open_chunk;
  logic [2:0] open_bank;
  logic [3:0] open_slot;
  logic [7:0] open_mask;
  logic [4:0] open_count;

  // chunk placement
  logic       is_data;
  logic       gather;
  logic [2:0] chunk_bank;
  logic [4:0] chunk_quotient;
  logic [3:0] chunk_slot;

  assign is_data        = (op == OP_REDUCE) || (op == OP_SHARD);
  assign gather         = op == OP_SHARD;
  assign chunk_bank     = 3'(chunk % 5'(NUM_BANKS));
  assign chunk_quotient = chunk / 5'(NUM_BANKS);
  assign chunk_slot     = table_entry.base + chunk_quotient[3:0];

  // first flit against the table, later flits against the open chunk
  logic first_ok;
  logic next_ok;

  assign first_ok = is_data
                 && (table_entry.mask != 8'd0)
                 && (table_entry.gather == gather)
                 && (rank == RANK)
                 && table_entry.mask[LINK]
                 && (chunk_quotient < table_entry.count);

  assign next_ok = is_data
                && (gather == open_gather)
                && (group == open_group)
                && (chunk == open_chunk)
                && (rank == RANK)
                && (open_count < 5'd16);

  // outcome
  logic table_write_ok;
  logic accept_first;
  logic accept_next;
  logic close_chunk;
  logic drop_parity;
  logic drop_decode;

  assign drop_parity    = in_valid && !parity_ok;
  assign table_write_ok = in_valid && parity_ok && (op == OP_TABLE);
  assign accept_first   = in_valid && parity_ok && !open_valid && first_ok;
  assign drop_decode    = in_valid && parity_ok && !open_valid && (op != OP_TABLE) && !first_ok;
  assign accept_next    = in_valid && parity_ok && open_valid && next_ok;
  assign close_chunk    = in_valid && parity_ok && open_valid && (op != OP_TABLE) && !next_ok;

  // table write
  assign table_write.valid        = table_write_ok;
  assign table_write.group        = group;
  assign table_write.entry.mask   = in_data[7:0];
  assign table_write.entry.gather = in_data[8];
  assign table_write.entry.base   = in_data[12:9];
  assign table_write.entry.count  = in_data[17:13];

  // buffer entry
  logic     push;
  request_t push_entry;

  assign push = accept_first || accept_next || close_chunk;

  always_comb begin
    push_entry = '0;

    if (close_chunk) begin
      push_entry.side   = {open_gather ? OP_SHARD : OP_REDUCE, open_group, RANK, open_chunk, 1'b0, 1'b0};
      push_entry.side[0] = ^push_entry.side[15:1];
      push_entry.data   = 32'd0;
      push_entry.gather = open_gather;
      push_entry.close  = 1'b1;
    end else begin
      push_entry.side   = in_side;
      push_entry.data   = in_data;
      push_entry.gather = gather;
      push_entry.last   = last;
    end

    if (open_valid) begin
      push_entry.bank  = open_bank;
      push_entry.slot  = open_slot;
      push_entry.index = open_count[3:0];
      push_entry.mask  = open_mask;
    end else begin
      push_entry.bank  = chunk_bank;
      push_entry.slot  = chunk_slot;
      push_entry.index = 4'd0;
      push_entry.first = 1'b1;
      push_entry.mask  = table_entry.mask;
    end

    push_entry.parity = derived_parity(push_entry);
  end

  // ==========================================================================
  // Open chunk
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
    end else if (accept_first) begin
      open_valid <= !last;
    end else if (accept_next) begin
      open_valid <= !last;
    end else if (close_chunk) begin
      open_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_count <= 5'd0;
    end else if (accept_first) begin
      open_count <= 5'd1;
    end else if (accept_next) begin
      open_count <= open_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_first) begin
      open_gather <= gather;
      open_group  <= group;
      open_chunk  <= chunk;
      open_bank   <= chunk_bank;
      open_slot   <= chunk_slot;
      open_mask   <= table_entry.mask;
    end
  end

  // ==========================================================================
  // Buffer
  // ==========================================================================

  localparam int PTR_BITS = $clog2(IG_DEPTH);

  request_t [IG_DEPTH-1:0] entry;
  logic     [PTR_BITS:0]   write_ptr;
  logic     [PTR_BITS:0]   read_ptr;
  logic                    pop;
  logic                    blocked;

  assign head_valid = write_ptr != read_ptr;
  assign head       = entry[read_ptr[PTR_BITS-1:0]];

  // the head moves only into an empty request register of its bank
  always_comb begin
    blocked = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if ((head.bank == 3'(b)) && req_full[b]) begin
        blocked = 1'b1;
      end
    end
  end

  assign pop = head_valid && !blocked;

  // live entries, for the groups held below
  logic [IG_DEPTH-1:0] live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
    end else begin
      for (int i = 0; i < IG_DEPTH; i++) begin
        if (push && (write_ptr[PTR_BITS-1:0] == PTR_BITS'(i))) begin
          live[i] <= 1'b1;
        end else if (pop && (read_ptr[PTR_BITS-1:0] == PTR_BITS'(i))) begin
          live[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      write_ptr <= write_ptr + (PTR_BITS+1)'(push);
      read_ptr  <= read_ptr + (PTR_BITS+1)'(pop);
    end
  end

  // Entries carry no reset, since the pointers say which are live. The gate
  // is still forced open in reset like every other gate.
  for (genvar i = 0; i < IG_DEPTH; i++) begin : g_entry
    logic gated_clk;

    ccr_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && (write_ptr[PTR_BITS-1:0] == PTR_BITS'(i))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    request_t value;

    always_ff @(posedge gated_clk) begin
      value <= push_entry;
    end

    assign entry[i] = value;
  end

  // ==========================================================================
  // Groups held between decode and slot claim
  // ==========================================================================

  // The banks export the groups in their request registers one edge late,
  // so the group of the head moved at the last edge is kept here for that
  // cycle. A flit leaving at its grant stays in the bank's copy for one more
  // cycle, which covers the claim until the bank's group_busy shows it.
  logic       moved_valid;
  logic [3:0] moved_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moved_valid <= 1'b0;
    end else begin
      moved_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    moved_group <= head.side[13:10];
  end

  // A data flit in the input register counts whether or not decode accepts
  // it, which keeps the table read out of this path. A flit that decode
  // drops raises its own error.
  always_comb begin
    held_groups = '0;
    if (in_valid && is_data) begin
      held_groups = held_groups | group_bit(group);
    end
    if (open_valid) begin
      held_groups = held_groups | group_bit(open_group);
    end
    for (int i = 0; i < IG_DEPTH; i++) begin
      if (live[i]) begin
        held_groups = held_groups | group_bit(entry[i].side[13:10]);
      end
    end
    if (moved_valid) begin
      held_groups = held_groups | group_bit(moved_group);
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  // A flit that leaves no entry returns its credit at once, and an entry
  // returns its credit when it moves to the bank.
  logic [3:0] owed;
  logic [3:0] owed_pending;
  logic       drop_any;

  assign drop_any     = drop_parity || table_write_ok || drop_decode;
  assign owed_pending = owed + 4'(drop_any) + 4'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed        <= 4'd0;
      link_credit <= 1'b0;
    end else begin
      owed        <= owed_pending - 4'(owed_pending != 4'd0);
      link_credit <= owed_pending != 4'd0;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  assign idle = !in_valid && !head_valid && !open_valid && (owed == 4'd0) && !link_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 3'd0;
    end else begin
      error <= {close_chunk, drop_decode, drop_parity};
    end
  end

endmodule
