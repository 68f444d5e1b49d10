// ============================================================================
// ccr_ingress.sv : one ingress link, decode, buffer and credits
// ============================================================================

module ccr_ingress
  import ccr_pkg::*;
#(
  parameter int LINK      = 0,
  parameter int NUM_BANKS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  link_valid,
  input  logic [31:0]           link_data,
  input  logic [15:0]           link_side,
  output logic                  link_credit,

  output logic [3:0]            table_group,
  input  group_entry_t          table_entry,
  output table_write_t          table_write,
  input  logic                  table_write_done,

  output logic                  input_data,
  output logic [3:0]            input_group,
  output logic [NUM_GROUPS-1:0] held_groups,

  output request_t              head,
  output logic                  head_valid,
  input  logic [NUM_BANKS-1:0]  req_full,

  output logic                  idle,
  output logic [2:0]            error
);

  localparam logic [2:0] RANK     = 3'(LINK);
  localparam int         PTR_BITS = $clog2(IG_DEPTH);

  // decoded part of a buffer entry, the request less its data
  typedef struct packed {
    logic [15:0] side;
    logic [2:0]  bank;
    logic [3:0]  slot;
    logic [3:0]  index;
    logic        gather;
    logic        first;
    logic        last;
    logic        close;
    logic [7:0]  mask;
    logic        parity;
  } decoded_t;

  function automatic logic [NUM_GROUPS-1:0] group_bit(input logic [3:0] group);
    group_bit = NUM_GROUPS'(1) << group;
  endfunction

  // The keep on the process stops synthesis from merging the copies of
  // different units into one register with a fan-out across the die.
  (* keep *) logic reset_local_n;

  (* keep *) always_ff @(posedge clk) begin
    reset_local_n <= rst_n;
  end

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic        in_valid;
  logic [31:0] in_data;
  logic [15:0] in_side;
  logic        in_parity_ok;

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= link_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= link_data;
    in_side <= link_side;
  end

  assign in_parity_ok = !(^in_side);

  // ==========================================================================
  // Buffer state
  // ==========================================================================

  // Entries rp to dp - 1 are decoded, dp to wp - 1 wait for decode.
  logic [PTR_BITS:0]      write_ptr;
  logic [PTR_BITS:0]      decode_ptr;
  logic [PTR_BITS:0]      read_ptr;
  logic [IG_DEPTH-1:0]    live;
  logic [IG_DEPTH-1:0]    waiting;
  logic [IG_DEPTH-1:0]    void_entry;
  logic [IG_DEPTH-1:0][15:0] flit_side;
  logic [IG_DEPTH-1:0][31:0] flit_data;
  decoded_t [IG_DEPTH-1:0]   decoded;

  // Decode takes the input register while no write is pending and no flit
  // waits, and the oldest waiting flit while flits wait and no write is
  // pending. Both are registered, so that they drive the source select and
  // the entry gates straight from flops.
  logic write_pending;
  logic write_pending_next;
  logic decode_input;
  logic decode_waiting;

  // oldest waiting entry, copied one edge ahead to keep the entry select
  // out of the decode path
  logic [15:0] copy_side;
  logic [17:0] copy_data;

  // ==========================================================================
  // Decode
  // ==========================================================================

  // A flit decodes from the input register unless flits wait, in which case
  // the oldest waiting entry decodes and the input flit joins the queue.
  logic        source_valid;
  logic [17:0] source_data;
  logic [15:0] source_side;
  logic        parity_ok;

  assign source_valid = decode_waiting || (decode_input && in_valid);
  assign source_data  = decode_waiting ? copy_data : in_data[17:0];
  assign source_side  = decode_waiting ? copy_side : in_side;

  // waiting entries passed parity when they entered
  assign parity_ok = decode_waiting || in_parity_ok;

  logic [1:0] op;
  logic [3:0] group;
  logic [2:0] rank;
  logic [4:0] chunk;
  logic       last;

  assign op    = source_side[15:14];
  assign group = source_side[13:10];
  assign rank  = source_side[9:7];
  assign chunk = source_side[6:2];
  assign last  = source_side[1];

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
  logic drop_decode;
  logic keep;

  assign table_write_ok = source_valid && parity_ok && (op == OP_TABLE);
  assign accept_first   = source_valid && parity_ok && !open_valid && first_ok;
  assign drop_decode    = source_valid && parity_ok && !open_valid && (op != OP_TABLE) && !first_ok;
  assign accept_next    = source_valid && parity_ok && open_valid && next_ok;
  assign close_chunk    = source_valid && parity_ok && open_valid && (op != OP_TABLE) && !next_ok;
  assign keep           = accept_first || accept_next || close_chunk;

  // decoded part of the entry
  decoded_t decode_value;

  always_comb begin
    request_t request;

    decode_value = '0;

    if (close_chunk) begin
      decode_value.side    = {open_gather ? OP_SHARD : OP_REDUCE, open_group, RANK, open_chunk, 1'b0, 1'b0};
      decode_value.side[0] = ^decode_value.side[15:1];
      decode_value.gather  = open_gather;
      decode_value.close   = 1'b1;
    end else begin
      decode_value.side   = source_side;
      decode_value.gather = gather;
      decode_value.last   = last;
    end

    if (open_valid) begin
      decode_value.bank  = open_bank;
      decode_value.slot  = open_slot;
      decode_value.index = open_count[3:0];
      decode_value.mask  = open_mask;
    end else begin
      decode_value.bank  = chunk_bank;
      decode_value.slot  = chunk_slot;
      decode_value.index = 4'd0;
      decode_value.first = 1'b1;
      decode_value.mask  = table_entry.mask;
    end

    request        = '0;
    request.bank   = decode_value.bank;
    request.slot   = decode_value.slot;
    request.index  = decode_value.index;
    request.gather = decode_value.gather;
    request.first  = decode_value.first;
    request.last   = decode_value.last;
    request.close  = decode_value.close;
    request.mask   = decode_value.mask;

    decode_value.parity = derived_parity(request);
  end

  // ==========================================================================
  // Table write
  // ==========================================================================

  // Decode runs only while no write is pending, so a new write never meets
  // the done of the previous one.
  assign write_pending_next = table_write_ok || (write_pending && !table_write_done);

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_pending_next;
    end
  end

  logic [3:0]   write_group;
  group_entry_t write_entry;

  always_ff @(posedge clk) begin
    if (table_write_ok) begin
      write_group        <= group;
      write_entry.mask   <= source_data[7:0];
      write_entry.gather <= source_data[8];
      write_entry.base   <= source_data[12:9];
      write_entry.count  <= source_data[17:13];
    end
  end

  assign table_write.valid = write_pending;
  assign table_write.group = write_group;
  assign table_write.entry = write_entry;

  // ==========================================================================
  // Open chunk
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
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
    if (!reset_local_n) begin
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

  logic parity_drop;
  logic wait_push;
  logic push;
  logic mark_void;
  logic pop;
  logic pop_void;
  logic head_decoded;
  logic blocked;

  logic [PTR_BITS-1:0] write_index;
  logic [PTR_BITS-1:0] decode_index;
  logic [PTR_BITS-1:0] read_index;

  assign write_index  = write_ptr[PTR_BITS-1:0];
  assign decode_index = decode_ptr[PTR_BITS-1:0];
  assign read_index   = read_ptr[PTR_BITS-1:0];

  assign parity_drop = in_valid && !in_parity_ok;
  assign wait_push   = in_valid && !decode_input && in_parity_ok;
  assign push        = wait_push || (decode_input && keep);
  assign mark_void   = decode_waiting && !keep;

  // the head moves only when decoded, and only into an empty request register
  assign head_decoded = read_ptr != decode_ptr;
  assign head_valid   = head_decoded && !void_entry[read_index];

  always_comb begin
    blocked = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if ((decoded[read_index].bank == 3'(b)) && req_full[b]) begin
        blocked = 1'b1;
      end
    end
  end

  assign pop      = head_valid && !blocked;
  assign pop_void = head_decoded && void_entry[read_index];

  always_comb begin
    head        = '0;
    head.side   = decoded[read_index].side;
    head.data   = flit_data[read_index];
    head.bank   = decoded[read_index].bank;
    head.slot   = decoded[read_index].slot;
    head.index  = decoded[read_index].index;
    head.gather = decoded[read_index].gather;
    head.first  = decoded[read_index].first;
    head.last   = decoded[read_index].last;
    head.close  = decoded[read_index].close;
    head.mask   = decoded[read_index].mask;
    head.parity = decoded[read_index].parity;
  end

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      write_ptr  <= '0;
      decode_ptr <= '0;
      read_ptr   <= '0;
    end else begin
      write_ptr  <= write_ptr + (PTR_BITS+1)'(push);
      decode_ptr <= decode_ptr + (PTR_BITS+1)'(decode_waiting || (decode_input && keep));
      read_ptr   <= read_ptr + (PTR_BITS+1)'(pop || pop_void);
    end
  end

  logic [IG_DEPTH-1:0] waiting_next;

  always_comb begin
    waiting_next = waiting;
    for (int i = 0; i < IG_DEPTH; i++) begin
      if (wait_push && (write_index == PTR_BITS'(i))) begin
        waiting_next[i] = 1'b1;
      end else if (decode_waiting && (decode_index == PTR_BITS'(i))) begin
        waiting_next[i] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      live       <= '0;
      waiting    <= '0;
      void_entry <= '0;
    end else begin
      waiting <= waiting_next;
      for (int i = 0; i < IG_DEPTH; i++) begin
        if (push && (write_index == PTR_BITS'(i))) begin
          live[i] <= 1'b1;
        end else if ((pop || pop_void) && (read_index == PTR_BITS'(i))) begin
          live[i] <= 1'b0;
        end

        if (mark_void && (decode_index == PTR_BITS'(i))) begin
          void_entry[i] <= 1'b1;
        end else if (pop_void && (read_index == PTR_BITS'(i))) begin
          void_entry[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      decode_input   <= 1'b1;
      decode_waiting <= 1'b0;
    end else begin
      decode_input   <= !write_pending_next && !(|waiting_next);
      decode_waiting <= !write_pending_next && (|waiting_next);
    end
  end

  // The entry that the decode pointer will address, or the flit entering
  // it at this edge.
  logic [PTR_BITS-1:0] copy_index;

  assign copy_index = decode_index + PTR_BITS'(decode_waiting);

  always_ff @(posedge clk) begin
    if (wait_push && (write_index == copy_index)) begin
      copy_side <= in_side;
      copy_data <= in_data[17:0];
    end else begin
      copy_side <= flit_side[copy_index];
      copy_data <= flit_data[copy_index][17:0];
    end
  end

  // Each entry has two gated parts, because an entering flit and a waiting
  // flit's decode write different entries in one cycle. Entries carry no
  // reset, since the pointers say which are live.
  for (genvar i = 0; i < IG_DEPTH; i++) begin : g_entry
    logic     flit_clk;
    logic     decoded_clk;
    logic     flit_enable;
    logic     decoded_enable;
    logic     [15:0] side_value;
    logic     [31:0] data_value;
    decoded_t decoded_value;

    assign flit_enable    = (in_valid && (write_index == PTR_BITS'(i))) || !reset_local_n;
    assign decoded_enable = (in_valid && decode_input && (write_index == PTR_BITS'(i)))
                         || (decode_waiting && (decode_index == PTR_BITS'(i)))
                         || !reset_local_n;

    ccr_clock_gate u_flit_gate (
      .clk         (clk),
      .enable      (flit_enable),
      .test_enable (scan_en),
      .gated_clk   (flit_clk)
    );

    ccr_clock_gate u_decoded_gate (
      .clk         (clk),
      .enable      (decoded_enable),
      .test_enable (scan_en),
      .gated_clk   (decoded_clk)
    );

    always_ff @(posedge flit_clk) begin
      side_value <= in_side;
      data_value <= in_data;
    end

    always_ff @(posedge decoded_clk) begin
      decoded_value <= decode_value;
    end

    assign flit_side[i] = side_value;
    assign flit_data[i] = data_value;
    assign decoded[i]   = decoded_value;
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
    if (!reset_local_n) begin
      moved_valid <= 1'b0;
    end else begin
      moved_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    moved_group <= head.side[13:10];
  end

  // Flits behind a pending write of this link come after that write, so they
  // do not hold their group against it. A data flit in the input register
  // counts whether or not decode accepts it, which keeps the table read out
  // of this path.
  assign input_data  = in_valid && !in_side[15] && !write_pending;
  assign input_group = in_side[13:10];

  always_comb begin
    held_groups = '0;
    if (input_data) begin
      held_groups = held_groups | group_bit(input_group);
    end
    if (open_valid) begin
      held_groups = held_groups | group_bit(open_group);
    end
    for (int i = 0; i < IG_DEPTH; i++) begin
      if (live[i] && !void_entry[i] && !waiting[i]) begin
        held_groups = held_groups | group_bit(decoded[i].side[13:10]);
      end
      if (live[i] && waiting[i] && !write_pending && !flit_side[i][15]) begin
        held_groups = held_groups | group_bit(flit_side[i][13:10]);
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
  // returns its credit when it leaves the head. The count starts full in
  // reset, so the partner gets its credits only after the reset.
  logic [3:0] owed;
  logic [3:0] owed_pending;
  logic       drop_any;

  assign drop_any     = parity_drop || (decode_input && (table_write_ok || drop_decode));
  assign owed_pending = owed + 4'(drop_any) + 4'(pop || pop_void);

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      owed        <= 4'(IG_DEPTH);
      link_credit <= 1'b0;
    end else begin
      owed        <= owed_pending - 4'(owed_pending != 4'd0);
      link_credit <= owed_pending != 4'd0;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  assign idle = !in_valid && (read_ptr == write_ptr) && !open_valid && !write_pending
             && (owed == 4'd0) && !link_credit;

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      error <= 3'd0;
    end else begin
      error <= {close_chunk, drop_decode, parity_drop};
    end
  end

endmodule
