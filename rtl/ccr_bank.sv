// ============================================================================
// ccr_bank.sv : one bank, slot table, pipeline and lanes
// ============================================================================

module ccr_bank
  import ccr_pkg::*;
#(
  parameter int BANK      = 0,
  /* verilator lint_off UNUSEDPARAM */
  parameter int NUM_BANKS = 4
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  request_t [NUM_LINKS-1:0]      head,
  input  logic [NUM_LINKS-1:0]          head_valid,
  output logic [NUM_LINKS-1:0]          req_full,
  output lane_t [1:0]                   lane,
  output lane_tag_t [1:0]               lane_tag_next,
  output ready_t                        ready,
  output found_t                        found,
  input  pull_t [NUM_LINKS-1:0]         pull,
  input  done_t [NUM_LINKS-1:0]         take,
  input  done_t [NUM_LINKS-1:0]         done,
  output logic [NUM_GROUPS-1:0]         group_busy,
  output logic [NUM_GROUPS-1:0]         request_groups,
  output logic                          idle,
  output logic [1:0]                    error
);

  localparam int         PORTS   = NUM_LINKS;
  localparam int         SLOTS   = NUM_SLOTS;
  localparam logic [2:0] BANK_ID = 3'(BANK);

  // one-hot slot select
  function automatic logic [SLOTS-1:0] slot_decode(input logic [3:0] slot);
    logic [SLOTS-1:0] select;
    select       = '0;
    select[slot] = 1'b1;
    slot_decode  = select;
  endfunction

  // ports below index i, as a mask
  function automatic logic [PORTS-1:0] lower_or(input logic [PORTS-1:0] value);
    logic [PORTS-1:0] spread;
    spread = value << 1;
    for (int step = 1; step < PORTS; step = step * 2) begin
      spread = spread | (spread << step);
    end
    lower_or = spread;
  endfunction

  // first set bit at or after the pointer, else the lowest, one-hot
  function automatic logic [PORTS-1:0] round_robin(input logic [PORTS-1:0] value, input logic [PORTS-1:0] pointer);
    logic [PORTS-1:0] upper;
    upper       = value & pointer;
    round_robin = (|upper) ? (upper & ~lower_or(upper)) : (value & ~lower_or(value));
  endfunction

  function automatic logic [2:0] port_index(input logic [PORTS-1:0] onehot);
    logic [2:0] index;
    index = 3'd0;
    for (int q = 0; q < PORTS; q++) begin
      index = index | (3'(q) & {3{onehot[q]}});
    end
    port_index = index;
  endfunction

  function automatic logic [3:0] slot_index(input logic [SLOTS-1:0] onehot);
    logic [3:0] index;
    index = 4'd0;
    for (int s = 0; s < SLOTS; s++) begin
      index = index | (4'(s) & {4{onehot[s]}});
    end
    slot_index = index;
  endfunction

  // ==========================================================================
  // Local reset
  // ==========================================================================

  // Every flop and clock-gate enable of the bank takes its reset from here.
  (* keep *) logic reset_local_n;

  (* keep *) always_ff @(posedge clk) begin
    reset_local_n <= rst_n;
  end

  // Shift loads the gated registers outside their enables, so the copies that
  // the assertions compare may differ from the edge after scan_en is sampled
  // high until the next reset, which must follow shift (interface
  // specification, section 11). checks_on holds the assertions off there and
  // drives no logic.
  logic shift_seen;
  logic checks_on;

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      shift_seen <= 1'b0;
    end else if (scan_en) begin
      shift_seen <= 1'b1;
    end
  end

  assign checks_on = reset_local_n && !shift_seen;

  // ==========================================================================
  // Slot table state
  // ==========================================================================

  typedef struct packed {
    logic                  gather;
    logic [3:0]            group;
    logic [4:0]            chunk;
    logic [2:0]            rank;
    logic                  owned;
    logic                  fresh;
    logic                  complete;
    logic [7:0]            map;
    logic [7:0][2:0]       order;
    logic [3:0]            count;
    logic [4:0]            written;
    logic                  closed;
    logic [3:0]            last_row;
    logic [7:0]            untaken;
    logic [STAMP_BITS-1:0] stamp;
  } slot_t;

  logic [SLOTS-1:0]  slot_busy;
  slot_t [SLOTS-1:0] slot_state;

  logic [NUM_LINKS-1:0] grant;
  logic                 grant_valid;

  // reduce slots open to the next rank
  logic [SLOTS-1:0] slot_open;
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_open[s] = slot_busy[s] & ~slot_state[s].gather & ~slot_state[s].owned & ~slot_state[s].complete;
    end
  end

  // ==========================================================================
  // Request registers, one per port, with slot eligibility
  // ==========================================================================

  logic [PORTS-1:0]     request_valid;
  request_t [PORTS-1:0] request;
  logic [PORTS-1:0] request_eligible;
  logic [PORTS-1:0] request_sole;
  logic [PORTS-1:0] request_alone;
  logic [PORTS-1:0] request_load;

  // what each register holds from the next edge on, when it is full then
  logic [PORTS-1:0]      request_next_full;
  logic [PORTS-1:0][7:0] request_next_row;
  logic [PORTS-1:0]      request_next_gather;
  logic [PORTS-1:0]      request_next_first;
  logic [PORTS-1:0]      request_next_close;
  logic [PORTS-1:0]      request_next_sram;

  assign req_full = request_valid;

  for (genvar p = 0; p < PORTS; p++) begin : g_request
    assign request_load[p] = head_valid[p] & (head[p].bank == BANK_ID) & ~request_valid[p];

    // The flit held, or else the one at the buffer head. An empty register
    // that does not load is never granted, so what is judged for it is unused,
    // and the choice needs no head valid or bank compare.
    request_t   held;
    logic [3:0] slot;
    logic       first;
    logic       close;
    logic       gather;
    logic [3:0] index;
    logic [3:0] group;
    logic [4:0] chunk;
    assign slot   = request_valid[p] ? held.slot : head[p].slot;
    assign index  = request_valid[p] ? held.index : head[p].index;
    assign first  = request_valid[p] ? held.first : head[p].first;
    assign close  = request_valid[p] ? held.close : head[p].close;
    assign gather = request_valid[p] ? held.gather : head[p].gather;
    assign group  = request_valid[p] ? held.side[13:10] : head[p].side[13:10];
    assign chunk  = request_valid[p] ? held.side[6:2] : head[p].side[6:2];

    assign request_next_full[p]   = request_valid[p] | request_load[p];
    assign request_next_row[p]    = {slot, index};
    assign request_next_gather[p] = gather;
    assign request_next_first[p]  = first;
    assign request_next_close[p]  = close;
    assign request_next_sram[p]   = gather ? index[1] : index[0];

    // slot state of the candidate, one-hot select
    logic [SLOTS-1:0] select;
    logic [SLOTS-1:0] joinable_slots;
    logic             busy;
    logic             joinable;
    logic [8:0]       tag;
    logic             same_chunk;
    assign select = slot_decode(slot);
    always_comb begin
      tag = '0;
      for (int s = 0; s < SLOTS; s++) begin
        joinable_slots[s] = slot_open[s] & ~slot_state[s].map[p];
        tag               = tag | ({slot_state[s].group, slot_state[s].chunk} & {9{select[s]}});
      end
    end
    assign busy       = |(slot_busy & select);
    assign joinable   = |(joinable_slots & select);
    assign same_chunk = (tag == {group, chunk});

    logic eligible_next;
    always_comb begin
      if (!first || close) begin
        eligible_next = 1'b1;
      end else if (gather) begin
        eligible_next = ~busy;
      end else begin
        eligible_next = ~busy | (joinable & same_chunk);
      end
    end

    // Eligibility is recomputed every cycle from the registered slot state,
    // so it misses the claim made by the previous grant (held in the admission).
    always_ff @(posedge clk) begin
      request_eligible[p] <= eligible_next;
    end

    always_ff @(posedge clk) begin
      if (!reset_local_n) begin
        request_valid[p] <= 1'b0;
      end else if (request_load[p]) begin
        request_valid[p] <= 1'b1;
      end else if (grant[p]) begin
        request_valid[p] <= 1'b0;
      end
    end

    // The register is clocked in every cycle in which it is empty, so that
    // the enable comes from a register. An empty register that loads nothing
    // then holds whatever the buffer head shows, and it is never granted.
    logic request_clk;
    ccr_clock_gate u_gate_request (
      .clk         (clk),
      .enable      (~request_valid[p] | ~reset_local_n),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
      held <= head[p];
    end

    assign request[p] = held;

    // a reduce from this port has no other contributor, a shard no receiver
    assign request_sole[p]  = (held.mask == (8'd1 << p));
    assign request_alone[p] = ((held.mask & ~(8'd1 << p)) == 8'd0);
  end

  // ==========================================================================
  // Admission
  // ==========================================================================

  logic [PORTS-1:0][7:0] request_row;
  logic [PORTS-1:0]      request_gather;
  logic [PORTS-1:0]      request_close;
  logic [1:0]            writeback_next;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      // The admission finds a flit's SRAM in row bit 0, and a shard flit's
      // SRAM is index bit 1 since two flits share a row.
      request_row[p]    = {request[p].slot, request[p].index[3:1], request[p].gather ? request[p].index[1] : request[p].index[0]};
      request_gather[p] = request[p].gather;
      request_close[p]  = request[p].close;
    end
  end

  ccr_admit #(
    .NUM_PORTS (PORTS)
  ) u_admit (
    .clk              (clk),
    .rst_n            (reset_local_n),
    .request_eligible (request_eligible),
    .request_row      (request_row),
    .request_gather   (request_gather),
    .request_close    (request_close),
    .next_full        (request_next_full),
    .next_row         (request_next_row),
    .next_gather      (request_next_gather),
    .next_first       (request_next_first),
    .next_close       (request_next_close),
    .next_sram        (request_next_sram),
    .writeback_next   (writeback_next),
    .grant            (grant),
    .grant_valid      (grant_valid)
  );

  // granted request, one-hot select
  request_t   granted;
  logic [2:0] granted_port;
  logic       granted_sole;
  always_comb begin
    granted      = '0;
    granted_port = 3'd0;
    for (int p = 0; p < PORTS; p++) begin
      if (grant[p]) begin
        granted      = granted | request[p];
        granted_port = granted_port | 3'(p);
      end
    end
  end
  assign granted_sole = |(grant & request_sole);

  // What a grant of each port does to its slot is decided alongside the
  // admission, so that the grant only selects it.
  logic [PORTS-1:0][SLOTS-1:0] port_select;
  logic [PORTS-1:0]            port_claim;
  logic [PORTS-1:0]            port_join;
  logic [PORTS-1:0]            port_release;
  logic [PORTS-1:0]            port_vanish;
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic busy;
      port_select[p]  = slot_decode(request[p].slot);
      busy            = |(port_select[p] & slot_busy);
      port_claim[p]   = request[p].first & (request[p].gather | ~busy);
      port_join[p]    = request[p].first & ~request[p].gather & busy;
      port_release[p] = request[p].last | request[p].close;
      port_vanish[p]  = request[p].first & request[p].gather & request[p].last & request_alone[p];
    end
  end

  // per slot: claimed, joined, released or freed at once
  logic [SLOTS-1:0] grant_claim;
  logic [SLOTS-1:0] grant_join;
  logic [SLOTS-1:0] grant_release;
  logic [SLOTS-1:0] grant_vanish;
  always_comb begin
    grant_claim   = '0;
    grant_join    = '0;
    grant_release = '0;
    grant_vanish  = '0;
    for (int p = 0; p < PORTS; p++) begin
      grant_claim   = grant_claim | (port_select[p] & {SLOTS{grant[p] & port_claim[p]}});
      grant_join    = grant_join | (port_select[p] & {SLOTS{grant[p] & port_join[p]}});
      grant_release = grant_release | (port_select[p] & {SLOTS{grant[p] & port_release[p]}});
      grant_vanish  = grant_vanish | (port_select[p] & {SLOTS{grant[p] & port_vanish[p]}});
    end
  end

  // A request that can change its slot at a grant opens every slot's clock
  // gate, so that the enable needs no slot decode.
  logic             slot_touch;
  logic [PORTS-1:0] request_touch;
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      request_touch[p] = request[p].first | request[p].last | request[p].close;
    end
  end
  assign slot_touch = |(request_valid & request_touch);

  // ==========================================================================
  // Announcement of each port's grant, formed ahead of the grant
  // ==========================================================================

  // Ports still to take each slot after this edge. A claim at the edge also
  // clears its own slot, which the announcement leaves out anyway.
  logic [SLOTS-1:0][7:0]       untaken_after;
  logic [PORTS-1:0]            take_port;
  logic [SLOTS-1:0][PORTS-1:0] take_hit;
  logic [SLOTS-1:0]            event_select;
  logic [7:0]                  event_want;
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      untaken_after[s] = (event_select[s] ? event_want : slot_state[s].untaken) & ~take_hit[s];
    end
  end

  // per port, slots with its untaken bit after this edge: one, two, three
  logic [7:0] untaken_one;
  logic [7:0] untaken_two;
  logic [7:0] untaken_three;
  always_comb begin
    logic [SLOTS-1:0][7:0] one;
    logic [SLOTS-1:0][7:0] two;
    logic [SLOTS-1:0][7:0] three;
    for (int s = 0; s < SLOTS; s++) begin
      one[s]   = untaken_after[s];
      two[s]   = '0;
      three[s] = '0;
    end
    for (int width = SLOTS / 2; width >= 1; width = width / 2) begin
      for (int s = 0; s < width; s++) begin
        three[s] = three[2*s] | three[2*s+1] | (two[2*s] & one[2*s+1]) | (one[2*s] & two[2*s+1]);
        two[s]   = two[2*s] | two[2*s+1] | (one[2*s] & one[2*s+1]);
        one[s]   = one[2*s] | one[2*s+1];
      end
    end
    untaken_one   = one[0];
    untaken_two   = two[0];
    untaken_three = three[0];
  end

  // Whether each port's grant announces its slot, and the counts that the
  // announcement would carry, formed ahead of the grant.
  logic [PORTS-1:0]      port_event;
  logic [PORTS-1:0][7:0] port_older;
  logic [PORTS-1:0][7:0] port_older_two;
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [7:0] map;
      logic [7:0] own_untaken;
      logic       complete;
      map         = '0;
      own_untaken = '0;
      for (int s = 0; s < SLOTS; s++) begin
        map         = map | (slot_state[s].map & {8{port_select[p][s]}});
        own_untaken = own_untaken | (untaken_after[s] & {8{port_select[p][s]}});
      end
      complete          = port_join[p] ? ((request[p].mask & ~map) == (8'd1 << p)) : request_sole[p];
      port_event[p]     = request[p].first & ~request[p].close & (request[p].gather | complete);
      port_older[p]     = (own_untaken & untaken_two) | (~own_untaken & untaken_one);
      port_older_two[p] = (own_untaken & untaken_three) | (~own_untaken & untaken_two);
    end
  end

  logic       granted_event;
  logic [7:0] granted_older;
  logic [7:0] granted_older_two;
  always_comb begin
    granted_older     = '0;
    granted_older_two = '0;
    for (int p = 0; p < PORTS; p++) begin
      granted_older     = granted_older | (port_older[p] & {8{grant[p]}});
      granted_older_two = granted_older_two | (port_older_two[p] & {8{grant[p]}});
    end
  end
  assign granted_event = |(grant & port_event);

  // ==========================================================================
  // Grant register
  // ==========================================================================

  logic        grant_q_valid;
  logic [3:0]  grant_q_slot;
  logic [3:0]  grant_q_index;
  logic        grant_q_gather;
  logic        grant_q_first;
  logic        grant_q_last;
  logic [31:0] grant_q_data;
  logic        grant_q_parity;

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      grant_q_valid <= 1'b0;
    end else begin
      grant_q_valid <= grant_valid & ~granted.close;
    end
  end

  // The gate opens whenever a request waits, since the grant itself comes too
  // late in the cycle for an enable. An edge without a grant loads zeros.
  logic grant_clk;
  // The grant comes too late for a gate's enable, so the register opens
  // whenever a request is held, and loads zeros in a cycle without a grant.
  ccr_clock_gate u_gate_grant (
    .clk         (clk),
    .enable      ((|request_valid) | ~reset_local_n),
    .test_enable (scan_en),
    .gated_clk   (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    grant_q_slot     <= granted.slot;
    grant_q_index    <= granted.index;
    grant_q_gather   <= granted.gather;
    grant_q_first    <= granted.first;
    grant_q_last     <= granted.last;
    grant_q_data     <= granted.data;
    grant_q_parity   <= ^{granted.slot, granted.index, granted.gather, granted.first, granted.last};
  end

  // The announcement of the grant, loaded at the grant edge. A claim writes
  // the slot's tag from the request, and a join is granted only into a slot
  // with the request's own tag, so the group, chunk and rank come from the
  // granted request. A reduce slot's rank is chunk div 4 from its claim.
  logic       announce_valid;
  logic [3:0] announce_group;
  logic [2:0] announce_rank;
  logic [4:0] announce_chunk;
  logic [7:0] announce_want;
  logic [7:0] announce_older;
  logic [7:0] announce_older_two;

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      announce_valid <= 1'b0;
    end else begin
      announce_valid <= granted_event;
    end
  end

  always_ff @(posedge grant_clk) begin
    announce_group     <= granted.side[13:10];
    announce_rank      <= granted.gather ? granted_port : granted.side[6:4];
    announce_chunk     <= granted.side[6:2];
    announce_want      <= granted.gather ? (granted.mask & ~grant) : (8'd1 << granted.side[6:4]);
    announce_older     <= granted_older;
    announce_older_two <= granted_older_two;
  end

  logic [7:0] grant_q_row;
  logic       grant_q_fail;
  assign grant_q_row  = {grant_q_slot, grant_q_index};
  assign grant_q_fail = grant_q_valid & (grant_q_parity ^ (^{grant_q_slot, grant_q_index, grant_q_gather, grant_q_first, grant_q_last}));

  // The owner flags are read from the slot table after the grant edge has
  // written them, so a claim or join is seen by its own rows.
  logic             grant_q_fresh;
  logic             grant_q_complete;
  logic [SLOTS-1:0] grant_q_select;
  always_comb begin
    grant_q_select   = slot_decode(grant_q_slot);
    grant_q_fresh    = 1'b0;
    grant_q_complete = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      grant_q_fresh    = grant_q_fresh | (slot_state[s].fresh & grant_q_select[s]);
      grant_q_complete = grant_q_complete | (slot_state[s].complete & grant_q_select[s]);
    end
  end

  // SRAM accesses of the grant. Shard flits 2k and 2k+1 share row k, which
  // lies in SRAM k mod 2.
  logic [1:0] gather_write;
  logic [1:0] reduce_read;
  assign gather_write[0] = grant_q_valid & grant_q_gather & ~grant_q_index[1];
  assign gather_write[1] = grant_q_valid & grant_q_gather & grant_q_index[1];
  assign reduce_read[0]  = grant_q_valid & ~grant_q_gather & ~grant_q_fresh & ~grant_q_index[0];
  assign reduce_read[1]  = grant_q_valid & ~grant_q_gather & ~grant_q_fresh & grant_q_index[0];

  // ==========================================================================
  // Reduce pipeline control: read, operand, add, round
  // ==========================================================================

  logic        read_valid;
  logic [7:0]  read_row;
  logic        read_last;
  logic        read_complete;
  logic        read_fresh;
  logic        read_forward_round;
  logic        read_forward_copy;
  logic [31:0] read_data;
  logic        read_parity;

  logic       operand_valid;
  logic [7:0] operand_row;
  logic       operand_last;
  logic       operand_complete;
  logic       operand_parity;

  logic       add_valid;
  logic [7:0] add_row;
  logic       add_last;
  logic       add_complete;
  logic       add_parity;

  logic       round_valid;
  logic [7:0] round_row;
  logic       round_last;
  logic       round_complete;
  logic       round_parity;

  // A dependent grant three cycles after its producer takes the round stage,
  // four cycles after takes the write-back copy; one or two are held.
  logic forward_round;
  logic forward_copy;
  assign forward_round = add_valid & (add_row == grant_q_row);
  assign forward_copy  = round_valid & (round_row == grant_q_row);

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      read_valid    <= 1'b0;
      operand_valid <= 1'b0;
      add_valid     <= 1'b0;
      round_valid   <= 1'b0;
    end else begin
      read_valid    <= grant_q_valid & ~grant_q_gather;
      operand_valid <= read_valid;
      add_valid     <= operand_valid;
      round_valid   <= add_valid;
    end
  end

  logic read_clk;
  ccr_clock_gate u_gate_read (
    .clk         (clk),
    .enable      ((grant_q_valid & ~grant_q_gather) | ~reset_local_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_row           <= grant_q_row;
    read_last          <= grant_q_last;
    read_complete      <= grant_q_complete;
    read_fresh         <= grant_q_fresh;
    read_forward_round <= forward_round;
    read_forward_copy  <= forward_copy;
    read_data          <= grant_q_data;
    read_parity        <= ^{grant_q_row, grant_q_last, grant_q_complete, grant_q_fresh, forward_round, forward_copy};
  end

  always_ff @(posedge clk) begin
    operand_row      <= read_row;
    operand_last     <= read_last;
    operand_complete <= read_complete;
    operand_parity   <= ^{read_row, read_last, read_complete};
    add_row          <= operand_row;
    add_last         <= operand_last;
    add_complete     <= operand_complete;
    add_parity       <= operand_parity;
    round_row        <= add_row;
    round_last       <= add_last;
    round_complete   <= add_complete;
    round_parity     <= add_parity;
  end

  logic read_fail;
  logic operand_fail;
  logic add_fail;
  logic round_fail;
  assign read_fail    = read_valid & (read_parity ^ (^{read_row, read_last, read_complete, read_fresh, read_forward_round, read_forward_copy}));
  assign operand_fail = operand_valid & (operand_parity ^ (^{operand_row, operand_last, operand_complete}));
  assign add_fail     = add_valid & (add_parity ^ (^{add_row, add_last, add_complete}));
  assign round_fail   = round_valid & (round_parity ^ (^{round_row, round_last, round_complete}));

  // A row in the operand stage is written back at the edge after a shard
  // granted at the next edge would be written.
  assign writeback_next[0] = operand_valid & ~operand_row[0];
  assign writeback_next[1] = operand_valid & operand_row[0];

  // ==========================================================================
  // Reduce lanes, one per BF16 element
  // ==========================================================================

  logic [1:0][63:0] sram_read_data;
  logic [63:0]      sram_row;
  logic [63:0]      round_value;
  logic [63:0]      copy_data;
  logic [63:0]      partial_row;
  logic [1:0][31:0] lane_result;
  logic [1:0]       lane_result_valid;

  assign sram_row    = read_row[0] ? sram_read_data[1] : sram_read_data[0];
  assign round_value = round_complete ? {32'd0, lane_result[1][15:0], lane_result[0][15:0]} : {lane_result[1], lane_result[0]};
  assign partial_row = read_forward_round ? round_value : (read_forward_copy ? copy_data : sram_row);

  for (genvar e = 0; e < 2; e++) begin : g_lane
    ccr_reduce_lane u_reduce_lane (
      .clk           (clk),
      .rst_n         (reset_local_n),
      .scan_en       (scan_en),
      .operand_valid (read_valid),
      .partial       (partial_row[32*e+:32]),
      .contribution  (read_data[16*e+:16]),
      .no_partial    (read_fresh),
      .round_bf16    (read_complete),
      .result_valid  (lane_result_valid[e]),
      .result        (lane_result[e])
    );
  end

  // the lanes keep their own valid, compared with the control pipeline
  logic lane_fail;
  assign lane_fail = (lane_result_valid[0] ^ round_valid) | (lane_result_valid[1] ^ round_valid);

  // ==========================================================================
  // Write-back copy for forwarding
  // ==========================================================================

  // The forwarding choice is made at the grant register, so the copy holds
  // data only.
  logic copy_clk;
  ccr_clock_gate u_gate_copy (
    .clk         (clk),
    .enable      (round_valid | ~reset_local_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_data <= round_value;
  end
  // ==========================================================================
  // Readiness announcements and takes
  // ==========================================================================

  // A slot is announced in the cycle after the grant that claims it (shard)
  // or completes its map (result), and is ready at the edge that ends it.
  logic                  event_valid;
  logic                  event_open;
  logic [STAMP_BITS-1:0] next_stamp;
  assign event_open   = grant_q_valid & grant_q_first;
  assign event_valid  = announce_valid;
  assign event_select = grant_q_select & {SLOTS{event_valid}};
  assign event_want   = announce_want;

  // the stamp of the edge that ends the cycle
  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      next_stamp <= '0;
    end else begin
      next_stamp <= next_stamp + STAMP_BITS'(1);
    end
  end

  // takes of this bank's slots, per slot and port
  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      take_port[q] = take[q].valid & (take[q].bank == BANK_ID);
    end
    for (int s = 0; s < SLOTS; s++) begin
      for (int q = 0; q < PORTS; q++) begin
        take_hit[s][q] = take_port[q] & (take[q].slot == 4'(s));
      end
    end
  end

  // The port's reading of the second count below holds only while every take
  // names a slot that the port has not taken and that is not announced in the
  // same cycle.
  always_ff @(posedge clk) begin
    for (int q = 0; q < PORTS; q++) begin
      if (checks_on && take_port[q]) begin
        assert (slot_state[take[q].slot].untaken[q]);
        assert (!(event_valid && (grant_q_slot == take[q].slot)));
      end
    end
  end

  // Every other ready slot is older than the one announced. A slot whose
  // take arrives now counts as taken, which the port itself applies: per
  // port the bank counts the other slots that it has not taken, up to two,
  // from registers alone, and a port whose take reaches this bank now reads
  // the second count, since the slot it takes is one of those counted. The
  // take thus no longer makes a round trip from the port through the bank
  // within a cycle (run place-3: take to offer, about 1,290 ps of logic).
  assign ready.valid     = event_valid;
  assign ready.slot      = grant_q_slot;
  assign ready.gather    = grant_q_gather;
  assign ready.stamp     = next_stamp;
  assign ready.group     = announce_group;
  assign ready.rank      = announce_rank;
  assign ready.chunk     = announce_chunk;
  assign ready.want      = announce_want;
  assign ready.older     = announce_older;
  assign ready.older_two = announce_older_two;

  // The announcement is loaded at the grant edge that also writes the slot
  // table read below. That edge changes the granted slot only through the
  // grant, and the other slots' untaken bits only as untaken_after does, so
  // the assertions hold in every announcement cycle.
  logic [7:0] table_older;
  logic [7:0] table_older_two;
  always_comb begin
    logic [SLOTS-1:0][7:0] one;
    logic [SLOTS-1:0][7:0] two;
    for (int s = 0; s < SLOTS; s++) begin
      one[s] = slot_state[s].untaken & {8{~grant_q_select[s]}};
      two[s] = '0;
    end
    for (int width = SLOTS / 2; width >= 1; width = width / 2) begin
      for (int s = 0; s < width; s++) begin
        two[s] = two[2*s] | two[2*s+1] | (one[2*s] & one[2*s+1]);
        one[s] = one[2*s] | one[2*s+1];
      end
    end
    table_older     = one[0];
    table_older_two = two[0];
  end

  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (event_valid == (event_open & (grant_q_gather | grant_q_complete)));
      if (event_valid) begin
        assert (announce_group == slot_state[grant_q_slot].group);
        assert (announce_rank == slot_state[grant_q_slot].rank);
        assert (announce_chunk == slot_state[grant_q_slot].chunk);
        assert (announce_want == (grant_q_gather ? slot_state[grant_q_slot].map : (8'd1 << slot_state[grant_q_slot].rank)));
        assert (announce_older == table_older);
        assert (announce_older_two == table_older_two);
      end
    end
  end

  // ==========================================================================
  // Readiness order: one bit per pair of slots
  // ==========================================================================

  // older[t][s] is set when slot t became ready before slot s.
  logic [SLOTS-1:0][SLOTS-1:0] older;

  logic pair_clk;
  ccr_clock_gate u_gate_pair (
    .clk         (clk),
    .enable      (event_open | ~reset_local_n),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  for (genvar t = 0; t < SLOTS; t++) begin : g_pair_row
    assign older[t][t] = 1'b0;
    for (genvar s = t + 1; s < SLOTS; s++) begin : g_pair
      logic earlier;
      always_ff @(posedge pair_clk) begin
        if (event_select[s]) begin
          earlier <= 1'b1;
        end else if (event_select[t]) begin
          earlier <= 1'b0;
        end
      end
      assign older[t][s] = earlier;
      assign older[s][t] = ~earlier;
    end
  end

  // ==========================================================================
  // Search unit: the oldest ready slot that a port has not taken
  // ==========================================================================

  logic [PORTS-1:0] search_mark;
  logic [PORTS-1:0] search_pointer;
  logic [PORTS-1:0] search_pick;
  logic [SLOTS-1:0] search_candidate;

  assign search_pick = round_robin(search_mark, search_pointer);

  // The slot announced now has no pair bits yet and is left to the
  // announcement.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      search_candidate[s] = |(slot_state[s].untaken & ~take_hit[s] & search_pick) & ~event_select[s];
    end
  end

  // slot s is the oldest candidate when no candidate t precedes it
  logic [SLOTS-1:0][SLOTS-1:0] older_column;
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int t = 0; t < SLOTS; t++) begin
        older_column[s][t] = older[t][s];
      end
    end
  end

  logic [SLOTS-1:0] search_found;
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      search_found[s] = search_candidate[s] & ~|(search_candidate & older_column[s]);
    end
  end

  found_t found_next;
  always_comb begin
    found_next       = '0;
    found_next.valid = |search_mark;
    found_next.port  = port_index(search_pick);
    found_next.found = |search_candidate;
    found_next.slot  = slot_index(search_found);
    for (int s = 0; s < SLOTS; s++) begin
      found_next.gather = found_next.gather | (slot_state[s].gather & search_found[s]);
      found_next.stamp  = found_next.stamp | (slot_state[s].stamp & {STAMP_BITS{search_found[s]}});
      found_next.group  = found_next.group | (slot_state[s].group & {4{search_found[s]}});
      found_next.rank   = found_next.rank | (slot_state[s].rank & {3{search_found[s]}});
      found_next.chunk  = found_next.chunk | (slot_state[s].chunk & {5{search_found[s]}});
    end
  end

  // A take marks its port, and wins over the clear of a search that ran
  // before the take could be seen.
  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      search_mark    <= '0;
      search_pointer <= {PORTS{1'b1}};
      found          <= '0;
    end else begin
      search_mark <= (search_mark & ~search_pick) | take_port;
      if (|search_mark) begin
        search_pointer <= lower_or(search_pick);
      end
      found <= found_next;
    end
  end


  // ==========================================================================
  // Pull reads
  // ==========================================================================

  // A pull names a flit, 16 for a result's trailer. The verdict is formed
  // from the slot table as it stands and registered with the pull. A verdict
  // one cycle old is safe: written flits only grow while a slot is busy, and
  // busy is checked again at the pick.
  typedef struct packed {
    logic [3:0] slot;
    logic [4:0] row;
    logic       upper;
    logic       readable;
    logic       trailer;
    logic       finish;
    logic [1:0] op;
    logic       low;
    logic       high;
    logic       last;
    logic       parity;
  } pulled_t;

  // Every flit of a closed slot is written when the answer flag is set, so
  // the last flit is then the one before the written count.
  logic [SLOTS-1:0] slot_answer;
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_answer[s] = slot_busy[s] & slot_state[s].closed & (slot_state[s].gather | slot_state[s].complete)
                     & (slot_state[s].written == ({1'b0, slot_state[s].last_row} + 5'd1));
    end
  end

  pulled_t [PORTS-1:0] pulled_next;
  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      logic [SLOTS-1:0] select;
      logic             busy;
      logic             gather;
      logic             answer;
      logic [4:0]       written;
      logic [4:0]       flit;
      logic [4:0]       low_flit;
      logic [4:0]       high_flit;
      logic             low_ok;
      logic             high_ok;
      pulled_t          entry;
      select  = slot_decode(pull[q].slot);
      busy    = |(slot_busy & select);
      answer  = |(slot_answer & select);
      gather  = 1'b0;
      written = '0;
      for (int s = 0; s < SLOTS; s++) begin
        gather  = gather | (slot_state[s].gather & select[s]);
        written = written | (slot_state[s].written & {5{select[s]}});
      end
      // The flit pulled is written when it lies below the count, and then so
      // is the low half of its row.
      flit      = pull[q].flit;
      low_flit  = gather ? {1'b0, flit[3:1], 1'b0} : {1'b0, flit[3:0]};
      high_flit = {1'b0, flit[3:1], 1'b1};
      low_ok    = {1'b0, flit[3:0]} < written;
      high_ok   = gather & (high_flit < written);

      entry          = '0;
      entry.slot     = pull[q].slot;
      entry.upper    = gather & flit[0];
      entry.readable = busy & ~flit[4] & low_ok;
      entry.trailer  = answer & ~gather & flit[4];
      entry.finish   = answer & ~flit[4] & ~low_ok;
      if (flit[4]) begin
        entry.row = 5'(TRAILER_ROW);
      end else if (gather) begin
        entry.row = {2'b00, flit[3:1]};
      end else begin
        entry.row = {1'b0, flit[3:0]};
      end
      if (entry.readable) begin
        entry.op   = gather ? OP_SHARD : OP_REDUCE;
        entry.low  = low_ok;
        entry.high = high_ok;
        entry.last = answer & (((high_ok ? high_flit : low_flit) + 5'd1) == written);
      end else if (entry.trailer) begin
        entry.op   = OP_TRAILER;
        entry.low  = 1'b1;
        entry.last = 1'b1;
      end else begin
        // An end answer names the first flit that does not exist, whatever
        // flit beyond it was pulled, so the port learns the exact end.
        entry.op   = OP_END;
        entry.row  = gather ? {1'b0, written[4:1]} : written;
        entry.low  = ~gather | ~written[0];
        entry.high = gather & written[0];
      end
      entry.parity   = ^{entry.slot, entry.row, entry.op, entry.readable, entry.low, entry.high, entry.last};
      pulled_next[q] = entry;
    end
  end

  logic [PORTS-1:0]    pull_valid;
  pulled_t [PORTS-1:0] pulled;

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      pull_valid <= '0;
    end else begin
      for (int q = 0; q < PORTS; q++) begin
        pull_valid[q] <= pull[q].valid & (pull[q].bank == BANK_ID);
      end
    end
  end

  always_ff @(posedge clk) begin
    pulled <= pulled_next;
  end

  // slot still busy at the pick
  logic [PORTS-1:0] pull_busy;
  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      pull_busy[q] = |(slot_decode(pulled[q].slot) & slot_busy);
    end
  end

  // a result row written through to this SRAM's lane two edges on
  logic [1:0] result_due;
  assign result_due[0] = add_valid & add_complete & ~add_row[0];
  assign result_due[1] = add_valid & add_complete & add_row[0];

  // One answer per SRAM and cycle. Ports whose pull was refused wait, and
  // waiting ports go first. Each class has its own round-robin pointer,
  // moved only when an answer reaches the lane.
  logic [1:0]            answer_valid;
  logic [1:0][3:0]       answer_slot;
  logic [1:0][4:0]       answer_row;
  logic [1:0][1:0]       answer_op;
  logic [1:0]            answer_low;
  logic [1:0]            answer_high;
  logic [1:0]            answer_last;
  logic [1:0]            answer_read;
  logic [1:0]            answer_parity;
  logic [1:0][PORTS-1:0] answer_served;
  logic [1:0][PORTS-1:0] answer_winner;
  logic [1:0]            answer_waited;
  logic [1:0]            answer_drop;
  logic [1:0]            answer_delivered;
  logic [1:0]            lane_answer;
  logic [1:0]            pull_read;
  logic [1:0][3:0]       pick_slot;
  logic [1:0][4:0]       pick_row;

  // A write-through takes the lane from the answer. A result row never
  // meets one, since the pick avoids it.
  logic [1:0] write_through;
  assign write_through[0]    = gather_write[0] | (round_valid & round_complete & ~round_row[0]);
  assign write_through[1]    = gather_write[1] | (round_valid & round_complete & round_row[0]);
  assign answer_drop[0]      = answer_valid[0] & write_through[0];
  assign answer_drop[1]      = answer_valid[1] & write_through[1];
  assign answer_delivered[0] = answer_valid[0] & ~write_through[0];
  assign answer_delivered[1] = answer_valid[1] & ~write_through[1];

  for (genvar k = 0; k < 2; k++) begin : g_pick
    logic [PORTS-1:0] answerable;
    logic [PORTS-1:0] covered;
    logic [PORTS-1:0] duplicate;
    logic [PORTS-1:0] wanted;
    logic [PORTS-1:0] waiting;
    logic [PORTS-1:0] waiting_wanted;
    logic [PORTS-1:0] pick;
    logic [PORTS-1:0] served;
    logic [PORTS-1:0] refused;
    logic [PORTS-1:0] pointer_wait;
    logic [PORTS-1:0] pointer_all;
    logic             pick_valid;
    logic [1:0]       pick_op;
    logic             pick_low;
    logic             pick_high;
    logic             pick_last;
    logic             pick_read;
    logic             pick_parity;

    // An answer on its way or on the lane already serves a pull of its row.
    always_comb begin
      for (int q = 0; q < PORTS; q++) begin
        logic in_answer;
        logic on_lane;
        answerable[q] = pull_valid[q] & pull_busy[q] & (pulled[q].row[0] == 1'(k))
                      & (pulled[q].readable | pulled[q].trailer | pulled[q].finish);
        in_answer     = answer_delivered[k] & (answer_slot[k] == pulled[q].slot) & (answer_row[k] == pulled[q].row)
                      & (pulled[q].upper ? answer_high[k] : answer_low[k]);
        on_lane       = lane_answer[k] & (lane[k].slot == pulled[q].slot) & (lane[k].row == pulled[q].row)
                      & (pulled[q].upper ? lane[k].high : lane[k].low);
        duplicate[q]  = in_answer | on_lane;
        wanted[q]     = answerable[q] & ~duplicate[q] & ~result_due[k] & ~(pulled[q].readable & reduce_read[k]);
      end
    end

    assign waiting_wanted = wanted & waiting;
    assign pick           = (|waiting_wanted) ? round_robin(waiting_wanted, pointer_wait) : round_robin(wanted, pointer_all);
    assign pick_valid     = |wanted;

    always_comb begin
      pick_slot[k] = '0;
      pick_row[k]  = '0;
      pick_op      = '0;
      pick_low     = 1'b0;
      pick_high    = 1'b0;
      pick_last    = 1'b0;
      pick_read    = 1'b0;
      pick_parity  = 1'b0;
      for (int q = 0; q < PORTS; q++) begin
        pick_slot[k] = pick_slot[k] | (pulled[q].slot & {4{pick[q]}});
        pick_row[k]  = pick_row[k] | (pulled[q].row & {5{pick[q]}});
        pick_op      = pick_op | (pulled[q].op & {2{pick[q]}});
        pick_low     = pick_low | (pulled[q].low & pick[q]);
        pick_high    = pick_high | (pulled[q].high & pick[q]);
        pick_last    = pick_last | (pulled[q].last & pick[q]);
        pick_read    = pick_read | (pulled[q].readable & pick[q]);
        pick_parity  = pick_parity | (pulled[q].parity & pick[q]);
      end
    end
    assign pull_read[k] = pick_valid & pick_read;

    // every port whose flit the one answer carries is served by it
    always_comb begin
      for (int q = 0; q < PORTS; q++) begin
        covered[q] = (pulled[q].slot == pick_slot[k]) & (pulled[q].row == pick_row[k])
                   & (pulled[q].upper ? pick_high : pick_low);
        served[q]  = pick_valid & wanted[q] & covered[q];
        refused[q] = answerable[q] & ~duplicate[q] & ~served[q];
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_local_n) begin
        waiting         <= '0;
        pointer_wait    <= {PORTS{1'b1}};
        pointer_all     <= {PORTS{1'b1}};
        answer_valid[k] <= 1'b0;
      end else begin
        waiting <= (waiting & ~(answer_served[k] & {PORTS{answer_delivered[k]}}))
                 | refused | (answer_served[k] & {PORTS{answer_drop[k]}});
        if (answer_delivered[k] && answer_waited[k]) begin
          pointer_wait <= lower_or(answer_winner[k]);
        end
        if (answer_delivered[k] && !answer_waited[k]) begin
          pointer_all <= lower_or(answer_winner[k]);
        end
        answer_valid[k] <= pick_valid;
      end
    end

    always_ff @(posedge clk) begin
      answer_slot[k]   <= pick_slot[k];
      answer_row[k]    <= pick_row[k];
      answer_op[k]     <= pick_op;
      answer_low[k]    <= pick_low;
      answer_high[k]   <= pick_high;
      answer_last[k]   <= pick_last;
      answer_read[k]   <= pick_read;
      answer_parity[k] <= pick_parity;
      answer_served[k] <= served;
      answer_winner[k] <= pick;
      answer_waited[k] <= |waiting_wanted;
    end
  end

  logic answer_fail;
  assign answer_fail = (answer_valid[0] & (answer_parity[0] ^ (^{answer_slot[0], answer_row[0], answer_op[0], answer_read[0],
                                                                 answer_low[0], answer_high[0], answer_last[0]})))
                     | (answer_valid[1] & (answer_parity[1] ^ (^{answer_slot[1], answer_row[1], answer_op[1], answer_read[1],
                                                                 answer_low[1], answer_high[1], answer_last[1]})));

  // ==========================================================================
  // SRAMs: row r of a slot in SRAM r mod 2 at address {slot, r div 2}
  // ==========================================================================

  logic [1:0] result_write;
  assign result_write[0] = round_valid & ~round_row[0];
  assign result_write[1] = round_valid & round_row[0];

  for (genvar k = 0; k < 2; k++) begin : g_sram
    logic        read_enable;
    logic [6:0]  read_address;
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;
    logic        write_low;
    logic        write_high;

    // A reduce read has the read port, pulls take what is left.
    assign read_enable  = reduce_read[k] | pull_read[k];
    assign read_address = reduce_read[k] ? grant_q_row[7:1] : {pick_slot[k], pick_row[k][3:1]};

    // A shard flit is written alone into its half of row index div 2, with
    // the flit in both halves. Shard writes and write-backs never meet on
    // one SRAM (held at admission).
    assign write_enable  = gather_write[k] | result_write[k];
    assign write_address = gather_write[k] ? {grant_q_slot, 1'b0, grant_q_index[3:2]} : round_row[7:1];
    assign write_data    = gather_write[k] ? {grant_q_data, grant_q_data} : round_value;
    assign write_low     = ~gather_write[k] | ~grant_q_index[0];
    assign write_high    = ~gather_write[k] | grant_q_index[0];

    ccr_sram u_sram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (sram_read_data[k]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .write_low     (write_low),
      .write_high    (write_high)
    );
  end

  // ==========================================================================
  // Lanes to the egress: write-through, then pull answers
  // ==========================================================================

  logic [1:0] result_through;
  assign result_through[0] = result_write[0] & round_complete;
  assign result_through[1] = result_write[1] & round_complete;

  for (genvar k = 0; k < 2; k++) begin : g_lane_out
    logic        next_valid;
    logic [3:0]  next_slot;
    logic [4:0]  next_row;
    logic [1:0]  next_op;
    logic        next_low;
    logic        next_high;
    logic        next_last;
    logic [63:0] next_data;
    logic [27:0] trailer_word;

    always_comb begin
      if (result_through[k]) begin
        next_slot = round_row[7:4];
      end else if (gather_write[k]) begin
        next_slot = grant_q_slot;
      end else begin
        next_slot = answer_slot[k];
      end
    end

    // Trailers come only from pull answers, and only on lane 0 since row 16
    // is even.
    always_comb begin
      logic [SLOTS-1:0] select;
      select       = slot_decode(answer_slot[k]);
      trailer_word = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (k == 0) begin
          trailer_word = trailer_word | ({slot_state[s].count, slot_state[s].order} & {28{select[s]}});
        end
      end
    end

    // The order shifts in from the top, so the first rank accepted sits
    // at position 8 - count until it is aligned here.
    logic [27:0] trailer_aligned;
    assign trailer_aligned = {trailer_word[27:24], trailer_word[23:0] >> (5'd24 - 5'(3 * trailer_word[27:24]))};

    always_comb begin
      next_valid = 1'b1;
      if (result_through[k]) begin
        next_row  = {1'b0, round_row[3:0]};
        next_op   = OP_REDUCE;
        next_low  = 1'b1;
        next_high = 1'b0;
        next_last = round_last;
        next_data = round_value;
      end else if (gather_write[k]) begin
        next_row  = {2'b00, grant_q_index[3:1]};
        next_op   = OP_SHARD;
        next_low  = ~grant_q_index[0];
        next_high = grant_q_index[0];
        next_last = grant_q_last;
        next_data = {grant_q_data, grant_q_data};
      end else begin
        next_valid = answer_valid[k];
        next_row   = answer_row[k];
        next_op    = answer_op[k];
        next_low   = answer_low[k];
        next_high  = answer_high[k];
        next_last  = answer_last[k];
        if (answer_op[k] == OP_TRAILER) begin
          next_data = {32'd0, 4'd0, trailer_aligned};
        end else if (answer_read[k]) begin
          next_data = sram_read_data[k];
        end else begin
          next_data = '0;
        end
      end
    end

    // Tags are cleared when idle so that their parity always holds.
    lane_t next_tag;
    always_comb begin
      next_tag        = '0;
      next_tag.valid  = next_valid;
      next_tag.slot   = next_slot & {4{next_valid}};
      next_tag.row    = next_row & {5{next_valid}};
      next_tag.op     = next_op & {2{next_valid}};
      next_tag.low    = next_low & next_valid;
      next_tag.high   = next_high & next_valid;
      next_tag.last   = next_last & next_valid;
      next_tag.parity = lane_parity(next_tag);
    end

    assign lane_tag_next[k] = '{valid: next_tag.valid, slot: next_tag.slot, row: next_tag.row, op: next_tag.op,
                                low: next_tag.low, high: next_tag.high, last: next_tag.last,
                                parity: next_tag.parity};

    lane_t tag;
    always_ff @(posedge clk) begin
      if (!reset_local_n) begin
        tag            <= '0;
        lane_answer[k] <= 1'b0;
      end else begin
        tag            <= next_tag;
        lane_answer[k] <= answer_delivered[k];
      end
    end

    logic lane_clk;
    ccr_clock_gate u_gate_lane (
      .clk         (clk),
      .enable      (next_valid | ~reset_local_n),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    logic [63:0] lane_data;
    always_ff @(posedge lane_clk) begin
      lane_data <= next_data;
    end

    lane_t lane_out;
    always_comb begin
      lane_out      = tag;
      lane_out.data = lane_data;
    end
    assign lane[k] = lane_out;
  end

  // ==========================================================================
  // Slot table update: claims, releases, written flits, takes, served ports
  // ==========================================================================

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    slot_t            state;
    slot_t            next;
    logic             busy;
    logic             busy_next;
    logic [PORTS-1:0] done_bits;
    logic             write_hit;
    logic             announced;

    always_comb begin
      for (int q = 0; q < PORTS; q++) begin
        done_bits[q] = done[q].valid & (done[q].bank == BANK_ID) & (done[q].slot == 4'(s));
      end
    end

    assign write_hit = (grant_q_valid & grant_q_gather & (grant_q_slot == 4'(s))) | (round_valid & round_complete & (round_row[7:4] == 4'(s)));
    assign announced = event_select[s];

    always_comb begin
      next = state;

      // A shard's map holds the ports still to serve, a reduce's the ranks arrived.
      if (state.gather) begin
        next.map = state.map & ~done_bits;
      end

      // flits (shard) or rows (result) readable by the egress
      if (write_hit) begin
        next.written = state.written + 5'd1;
      end

      // ready: the ports that want the slot, and the stamp of this edge
      next.untaken = untaken_after[s];
      if (announced) begin
        next.stamp = next_stamp;
      end

      // claim of a free slot
      if (grant_claim[s]) begin
        next.gather   = granted.gather;
        next.group    = granted.side[13:10];
        next.chunk    = granted.side[6:2];
        next.rank     = granted.gather ? granted_port : granted.side[6:4];
        next.owned    = 1'b1;
        next.fresh    = 1'b1;
        next.complete = ~granted.gather & granted_sole;
        next.map      = granted.gather ? (granted.mask & ~grant) : grant;
        next.order    = {granted_port, 21'd0};
        next.count    = 4'd1;
        next.written  = 5'd0;
        next.closed   = 1'b0;
        next.untaken  = 8'd0;
      end

      // join of a reduce slot by the next rank
      if (grant_join[s]) begin
        next.owned    = 1'b1;
        next.fresh    = 1'b0;
        next.complete = ((granted.mask & ~state.map) == grant);
        next.map      = state.map | grant;
        next.order    = {granted_port, state.order[7:1]};
        next.count    = state.count + 4'd1;
        next.closed   = 1'b0;
      end

      // end of the owner's chunk
      if (grant_release[s]) begin
        next.owned    = 1'b0;
        next.closed   = 1'b1;
        next.last_row = granted.index - {3'd0, granted.close};
      end
    end

    // A shard is freed once every receiver is served (at once with none),
    // a result after its destination's done.
    logic shard_served;
    logic result_served;
    assign shard_served  = state.gather & ((state.map & ~done_bits) == 8'd0) & (state.closed | grant_release[s]);
    assign result_served = ~state.gather & state.complete & state.closed & done_bits[state.rank];

    always_comb begin
      busy_next = busy;
      if (busy && !grant_claim[s] && (shard_served || result_served)) begin
        busy_next = 1'b0;
      end
      if (grant_claim[s]) begin
        busy_next = ~grant_vanish[s];
      end
    end

    // The gate opens for any request that may change a slot, and for the
    // registered writes, takes, dones and announcement of this slot.
    logic slot_clk;
    ccr_clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (slot_touch | (|done_bits) | (|take_hit[s]) | write_hit | (event_open & grant_q_select[s])
                    | ~reset_local_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!reset_local_n) begin
        busy <= 1'b0;
      end else begin
        busy <= busy_next;
      end
    end

    // Only the ports still to take a slot need a reset value.
    always_ff @(posedge slot_clk) begin
      state <= next;
      if (!reset_local_n) begin
        state.untaken <= '0;
      end
    end

    assign slot_busy[s]  = busy;
    assign slot_state[s] = state;
  end

  // ==========================================================================
  // Group busy, idle and errors
  // ==========================================================================

  logic [NUM_GROUPS-1:0] group_busy_next;
  always_comb begin
    group_busy_next = '0;
    for (int s = 0; s < SLOTS; s++) begin
      group_busy_next = group_busy_next | ((NUM_GROUPS'(1) << slot_state[s].group) & {NUM_GROUPS{slot_busy[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      group_busy <= '0;
    end else begin
      group_busy <= group_busy_next;
    end
  end

  // groups in the request registers, one edge late
  logic [NUM_GROUPS-1:0] request_groups_next;
  always_comb begin
    request_groups_next = '0;
    for (int p = 0; p < PORTS; p++) begin
      request_groups_next = request_groups_next | ((NUM_GROUPS'(1) << request[p].side[13:10]) & {NUM_GROUPS{request_valid[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      request_groups <= '0;
    end else begin
      request_groups <= request_groups_next;
    end
  end

  assign idle = ~(|request_valid) & ~grant_q_valid & ~read_valid & ~operand_valid & ~add_valid & ~round_valid
              & ~(|slot_busy) & ~(|pull_valid) & ~(|answer_valid) & ~lane[0].valid & ~lane[1].valid
              & ~(|search_mark) & ~found.valid;

  // Raw sideband and derived-field parity are checked in every request
  // register and reported for the one granted. Its bank field is implied by
  // the register it is in.
  logic [PORTS-1:0] request_broken;
  logic             request_fail;
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      request_t checked;
      checked           = request[p];
      checked.bank      = BANK_ID;
      request_broken[p] = (^request[p].side) | (derived_parity(checked) ^ request[p].parity);
    end
  end
  assign request_fail = |(grant & request_broken);

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      error <= 2'b00;
    end else begin
      error[0] <= request_fail;
      error[1] <= grant_q_fail | read_fail | operand_fail | add_fail | round_fail | answer_fail | lane_fail;
    end
  end

endmodule
