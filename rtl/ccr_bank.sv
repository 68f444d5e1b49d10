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
  output logic [NUM_LINKS-1:0]          offer_valid,
  output logic [NUM_LINKS-1:0][3:0]     offer_slot,
  input  pull_t [NUM_LINKS-1:0]         pull,
  input  done_t [NUM_LINKS-1:0]         done,
  output logic [NUM_GROUPS-1:0]         group_busy,
  output logic [NUM_GROUPS-1:0]         request_groups,
  output logic                          idle,
  output logic [1:0]                    error
);

  localparam int         PORTS   = NUM_LINKS;
  localparam int         SLOTS   = NUM_SLOTS;
  localparam logic [2:0] BANK_ID = 3'(BANK);

  // lowest set bit, as an index
  function automatic logic [3:0] lowest_slot(input logic [SLOTS-1:0] value);
    logic [3:0] index;
    index = 4'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (value[s]) begin
        index = 4'(s);
      end
    end
    lowest_slot = index;
  endfunction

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

  // ==========================================================================
  // Slot table state
  // ==========================================================================

  typedef struct packed {
    logic            gather;
    logic [3:0]      group;
    logic [4:0]      chunk;
    logic [2:0]      rank;
    logic            owned;
    logic            fresh;
    logic            complete;
    logic [7:0]      map;
    logic [7:0][2:0] order;
    logic [3:0]      count;
    logic [4:0]      written;
    logic            closed;
    logic [3:0]      last_row;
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
    assign request_next_sram[p]   = index[0];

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
      if (!rst_n) begin
        request_valid[p] <= 1'b0;
      end else if (request_load[p]) begin
        request_valid[p] <= 1'b1;
      end else if (grant[p]) begin
        request_valid[p] <= 1'b0;
      end
    end

    logic request_clk;
    ccr_clock_gate u_gate_request (
      .clk         (clk),
      .enable      (request_load[p] | ~rst_n),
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
      request_row[p]    = {request[p].slot, request[p].index};
      request_gather[p] = request[p].gather;
      request_close[p]  = request[p].close;
    end
  end

  ccr_admit #(
    .NUM_PORTS (PORTS)
  ) u_admit (
    .clk              (clk),
    .rst_n            (rst_n),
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

  // per slot: claimed, joined, released, freed at once, or touched by a candidate
  logic [SLOTS-1:0] grant_claim;
  logic [SLOTS-1:0] grant_join;
  logic [SLOTS-1:0] grant_release;
  logic [SLOTS-1:0] grant_vanish;
  logic [SLOTS-1:0] slot_touch;
  always_comb begin
    grant_claim   = '0;
    grant_join    = '0;
    grant_release = '0;
    grant_vanish  = '0;
    slot_touch    = '0;
    for (int p = 0; p < PORTS; p++) begin
      grant_claim   = grant_claim | (port_select[p] & {SLOTS{grant[p] & port_claim[p]}});
      grant_join    = grant_join | (port_select[p] & {SLOTS{grant[p] & port_join[p]}});
      grant_release = grant_release | (port_select[p] & {SLOTS{grant[p] & port_release[p]}});
      grant_vanish  = grant_vanish | (port_select[p] & {SLOTS{grant[p] & port_vanish[p]}});
      slot_touch    = slot_touch | (port_select[p] & {SLOTS{request_valid[p] & request_eligible[p] & (request[p].first | port_release[p])}});
    end
  end

  // ==========================================================================
  // Grant register
  // ==========================================================================

  logic        grant_q_valid;
  logic [3:0]  grant_q_slot;
  logic [3:0]  grant_q_index;
  logic        grant_q_gather;
  logic        grant_q_last;
  logic [31:0] grant_q_data;
  logic        grant_q_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q_valid <= 1'b0;
    end else begin
      grant_q_valid <= grant_valid & ~granted.close;
    end
  end

  logic grant_clk;
  // The grant comes too late for a gate's enable, so the register opens
  // whenever a request is held, and loads zeros in a cycle without a grant.
  ccr_clock_gate u_gate_grant (
    .clk         (clk),
    .enable      ((|request_valid) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    grant_q_slot     <= granted.slot;
    grant_q_index    <= granted.index;
    grant_q_gather   <= granted.gather;
    grant_q_last     <= granted.last;
    grant_q_data     <= granted.data;
    grant_q_parity   <= ^{granted.slot, granted.index, granted.gather, granted.last};
  end

  logic [7:0] grant_q_row;
  logic       grant_q_fail;
  assign grant_q_row  = {grant_q_slot, grant_q_index};
  assign grant_q_fail = grant_q_valid & (grant_q_parity ^ (^{grant_q_slot, grant_q_index, grant_q_gather, grant_q_last}));

  // The owner flags are read from the slot table after the grant edge has
  // written them, so a claim or join is seen by its own rows.
  logic grant_q_fresh;
  logic grant_q_complete;
  always_comb begin
    logic [SLOTS-1:0] select;
    select           = slot_decode(grant_q_slot);
    grant_q_fresh    = 1'b0;
    grant_q_complete = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      grant_q_fresh    = grant_q_fresh | (slot_state[s].fresh & select[s]);
      grant_q_complete = grant_q_complete | (slot_state[s].complete & select[s]);
    end
  end

  // SRAM accesses of the grant
  logic [1:0] gather_write;
  logic [1:0] reduce_read;
  assign gather_write[0] = grant_q_valid & grant_q_gather & ~grant_q_index[0];
  assign gather_write[1] = grant_q_valid & grant_q_gather & grant_q_index[0];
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
    if (!rst_n) begin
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
    .enable      ((grant_q_valid & ~grant_q_gather) | ~rst_n),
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
      .rst_n         (rst_n),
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
    .enable      (round_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_data <= round_value;
  end

  // ==========================================================================
  // Pull reads
  // ==========================================================================

  // pull status of each slot: rows readable, and whether the end is known
  logic [SLOTS-1:0][4:0] slot_limit;
  logic [SLOTS-1:0]      slot_answer;
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_limit[s]  = slot_state[s].written & {5{slot_busy[s]}};
      slot_answer[s] = slot_busy[s] & slot_state[s].closed & (slot_state[s].gather | slot_state[s].complete) & (slot_state[s].written == ({1'b0, slot_state[s].last_row} + 5'd1));
    end
  end

  // What each arriving pull can be answered with is judged from the slot
  // table as it stands, and registered with the pull. A verdict one cycle
  // old is safe: rows written only grow while a slot is busy, and busy is
  // checked again at the pick.
  logic [PORTS-1:0]      pull_readable_next;
  logic [PORTS-1:0]      pull_trailer_next;
  logic [PORTS-1:0]      pull_end_next;
  logic [PORTS-1:0][1:0] pull_op_next;
  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      logic [SLOTS-1:0] select;
      logic [4:0]       limit;
      logic             answer;
      logic             gather;
      select = slot_decode(pull[q].slot);
      limit  = '0;
      answer = 1'b0;
      gather = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        limit  = limit | (slot_limit[s] & {5{select[s]}});
        answer = answer | (slot_answer[s] & select[s]);
        gather = gather | (slot_state[s].gather & select[s]);
      end
      pull_readable_next[q] = ~pull[q].row[4] & (pull[q].row < limit);
      pull_trailer_next[q]  = answer & ~gather & (pull[q].row == 5'(TRAILER_ROW));
      pull_end_next[q]      = answer & (pull[q].row == limit) & ~pull_trailer_next[q];
      if (pull_readable_next[q]) begin
        pull_op_next[q] = gather ? OP_SHARD : OP_REDUCE;
      end else if (pull_trailer_next[q]) begin
        pull_op_next[q] = OP_TRAILER;
      end else begin
        pull_op_next[q] = OP_END;
      end
    end
  end

  typedef struct packed {
    logic [3:0] slot;
    logic [4:0] row;
    logic       readable;
    logic       trailer;
    logic       finish;
    logic [1:0] op;
    logic       parity;
  } pulled_t;

  logic [PORTS-1:0]    pull_valid;
  pulled_t [PORTS-1:0] pulled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pull_valid <= '0;
    end else begin
      for (int q = 0; q < PORTS; q++) begin
        pull_valid[q] <= pull[q].valid & (pull[q].bank == BANK_ID);
      end
    end
  end

  pulled_t [PORTS-1:0] pulled_next;
  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      pulled_t entry;
      entry.slot     = pull[q].slot;
      entry.row      = pull[q].row;
      entry.readable = pull_readable_next[q];
      entry.trailer  = pull_trailer_next[q];
      entry.finish   = pull_end_next[q];
      entry.op       = pull_op_next[q];
      entry.parity   = ^{pull[q].slot, pull[q].row, pull_op_next[q], pull_readable_next[q]};
      pulled_next[q] = entry;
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

  // one pull per SRAM, reduce reads first, round robin over ports
  logic [1:0]            answer_valid;
  logic [1:0][3:0]       answer_slot;
  logic [1:0][4:0]       answer_row;
  logic [1:0][1:0]       answer_op;
  logic [1:0]            answer_read;
  logic [1:0]            answer_parity;
  logic [1:0]            pull_read;
  logic [1:0][3:0]       pick_slot;
  logic [1:0][4:0]       pick_row;
  logic [1:0][1:0]       pick_op;
  logic [1:0]            pick_read;
  logic [1:0]            pick_parity;
  logic [1:0]            pick_valid;
  logic [1:0][PORTS-1:0] pick;
  logic [1:0][PORTS-1:0] pull_pointer;

  for (genvar k = 0; k < 2; k++) begin : g_pick
    logic [PORTS-1:0] want;
    logic [PORTS-1:0] want_upper;
    always_comb begin
      for (int q = 0; q < PORTS; q++) begin
        want[q] = pull_valid[q] & pull_busy[q] & (pulled[q].row[0] == 1'(k)) & (pulled[q].trailer | pulled[q].finish | (pulled[q].readable & ~reduce_read[k]));
      end
    end
    assign want_upper    = want & pull_pointer[k];
    assign pick[k]       = (|want_upper) ? (want_upper & ~lower_or(want_upper)) : (want & ~lower_or(want));
    assign pick_valid[k] = |want;

    always_comb begin
      pick_slot[k]   = '0;
      pick_row[k]    = '0;
      pick_op[k]     = '0;
      pick_read[k]   = 1'b0;
      pick_parity[k] = 1'b0;
      for (int q = 0; q < PORTS; q++) begin
        pick_slot[k]   = pick_slot[k] | (pulled[q].slot & {4{pick[k][q]}});
        pick_row[k]    = pick_row[k] | (pulled[q].row & {5{pick[k][q]}});
        pick_op[k]     = pick_op[k] | (pulled[q].op & {2{pick[k][q]}});
        pick_read[k]   = pick_read[k] | (pulled[q].readable & pick[k][q]);
        pick_parity[k] = pick_parity[k] | (pulled[q].parity & pick[k][q]);
      end
    end
    assign pull_read[k] = pick_valid[k] & pick_read[k];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pull_pointer[k] <= {PORTS{1'b1}};
        answer_valid[k] <= 1'b0;
      end else begin
        if (pick_valid[k]) begin
          pull_pointer[k] <= lower_or(pick[k]);
        end
        answer_valid[k] <= pick_valid[k];
      end
    end

    always_ff @(posedge clk) begin
      answer_slot[k]   <= pick_slot[k];
      answer_row[k]    <= pick_row[k];
      answer_op[k]     <= pick_op[k];
      answer_read[k]   <= pick_read[k];
      answer_parity[k] <= pick_parity[k];
    end
  end

  logic answer_fail;
  assign answer_fail = (answer_valid[0] & (answer_parity[0] ^ (^{answer_slot[0], answer_row[0], answer_op[0], answer_read[0]})))
                     | (answer_valid[1] & (answer_parity[1] ^ (^{answer_slot[1], answer_row[1], answer_op[1], answer_read[1]})));

  // ==========================================================================
  // SRAMs: even rows in SRAM 0, odd rows in SRAM 1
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

    // A reduce read has the read port, pulls take what is left.
    assign read_enable   = reduce_read[k] | pull_read[k];
    assign read_address  = reduce_read[k] ? grant_q_row[7:1] : {pick_slot[k], pick_row[k][3:1]};

    // Gather writes and write-backs never meet on one SRAM (held at admission).
    assign write_enable  = gather_write[k] | result_write[k];
    assign write_address = gather_write[k] ? grant_q_row[7:1] : round_row[7:1];
    assign write_data    = gather_write[k] ? {32'd0, grant_q_data} : round_value;

    ccr_sram u_sram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (sram_read_data[k]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data)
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
    logic        next_last;
    logic [31:0] next_data;
    logic [3:0]  slot_group;
    logic [2:0]  slot_rank;
    logic [4:0]  slot_chunk;
    logic        slot_closed;
    logic [3:0]  slot_last_row;
    logic [27:0] trailer_word;

    always_comb begin
      if (gather_write[k]) begin
        next_slot = grant_q_slot;
      end else if (result_through[k]) begin
        next_slot = round_row[7:4];
      end else begin
        next_slot = answer_slot[k];
      end
    end

    always_comb begin
      logic [SLOTS-1:0] select;
      select        = slot_decode(next_slot);
      slot_group    = '0;
      slot_rank     = '0;
      slot_chunk    = '0;
      slot_closed   = 1'b0;
      slot_last_row = '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_group    = slot_group | (slot_state[s].group & {4{select[s]}});
        slot_rank     = slot_rank | (slot_state[s].rank & {3{select[s]}});
        slot_chunk    = slot_chunk | (slot_state[s].chunk & {5{select[s]}});
        slot_closed   = slot_closed | (slot_state[s].closed & select[s]);
        slot_last_row = slot_last_row | (slot_state[s].last_row & {4{select[s]}});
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
      if (gather_write[k]) begin
        next_row  = {1'b0, grant_q_index};
        next_op   = OP_SHARD;
        next_last = grant_q_last;
        next_data = grant_q_data;
      end else if (result_through[k]) begin
        next_row  = {1'b0, round_row[3:0]};
        next_op   = OP_REDUCE;
        next_last = round_last;
        next_data = round_value[31:0];
      end else begin
        next_valid = answer_valid[k];
        next_row   = answer_row[k];
        next_op    = answer_op[k];
        if (answer_op[k] == OP_TRAILER) begin
          next_last = 1'b1;
          next_data = {4'd0, trailer_aligned};
        end else begin
          next_last = slot_closed & (answer_row[k] == {1'b0, slot_last_row});
          next_data = answer_read[k] ? sram_read_data[k][31:0] : 32'd0;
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
      next_tag.group  = slot_group & {4{next_valid}};
      next_tag.rank   = slot_rank & {3{next_valid}};
      next_tag.chunk  = slot_chunk & {5{next_valid}};
      next_tag.last   = next_last & next_valid;
      next_tag.parity = lane_parity(next_tag);
    end

    logic       tag_valid;
    logic [3:0] tag_slot;
    logic [4:0] tag_row;
    logic [1:0] tag_op;
    logic [3:0] tag_group;
    logic [2:0] tag_rank;
    logic [4:0] tag_chunk;
    logic       tag_last;
    logic       tag_parity;
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tag_valid  <= 1'b0;
        tag_slot   <= 4'd0;
        tag_row    <= 5'd0;
        tag_op     <= 2'd0;
        tag_group  <= 4'd0;
        tag_rank   <= 3'd0;
        tag_chunk  <= 5'd0;
        tag_last   <= 1'b0;
        tag_parity <= 1'b0;
      end else begin
        tag_valid  <= next_tag.valid;
        tag_slot   <= next_tag.slot;
        tag_row    <= next_tag.row;
        tag_op     <= next_tag.op;
        tag_group  <= next_tag.group;
        tag_rank   <= next_tag.rank;
        tag_chunk  <= next_tag.chunk;
        tag_last   <= next_tag.last;
        tag_parity <= next_tag.parity;
      end
    end

    logic lane_clk;
    ccr_clock_gate u_gate_lane (
      .clk         (clk),
      .enable      (next_valid | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    logic [31:0] lane_data;
    always_ff @(posedge lane_clk) begin
      lane_data <= next_data;
    end

    assign lane[k].valid  = tag_valid;
    assign lane[k].slot   = tag_slot;
    assign lane[k].row    = tag_row;
    assign lane[k].op     = tag_op;
    assign lane[k].group  = tag_group;
    assign lane[k].rank   = tag_rank;
    assign lane[k].chunk  = tag_chunk;
    assign lane[k].last   = tag_last;
    assign lane[k].data   = lane_data;
    assign lane[k].parity = tag_parity;
  end

  // ==========================================================================
  // Slot table update: claims, releases, written rows, served ports
  // ==========================================================================

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    slot_t            state;
    slot_t            next;
    logic             busy;
    logic             busy_next;
    logic [PORTS-1:0] done_bits;
    logic             write_hit;

    always_comb begin
      for (int q = 0; q < PORTS; q++) begin
        done_bits[q] = done[q].valid & (done[q].bank == BANK_ID) & (done[q].slot == 4'(s));
      end
    end

    assign write_hit = (grant_q_valid & grant_q_gather & (grant_q_slot == 4'(s))) | (round_valid & round_complete & (round_row[7:4] == 4'(s)));

    always_comb begin
      next = state;

      // A shard's map holds the ports still to serve, a reduce's the ranks arrived.
      if (state.gather) begin
        next.map = state.map & ~done_bits;
      end

      // rows readable by the egress
      if (write_hit) begin
        next.written = state.written + 5'd1;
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

    logic slot_clk;
    ccr_clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (slot_touch[s] | (|done_bits) | write_hit | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        busy <= 1'b0;
      end else begin
        busy <= busy_next;
      end
    end

    always_ff @(posedge slot_clk) begin
      state <= next;
    end

    assign slot_busy[s]  = busy;
    assign slot_state[s] = state;
  end

  // ==========================================================================
  // Offers to the egress ports, lowest slot first
  // ==========================================================================

  for (genvar q = 0; q < PORTS; q++) begin : g_offer
    logic [SLOTS-1:0] wants;
    always_comb begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_state[s].gather) begin
          wants[s] = slot_busy[s] & slot_state[s].map[q];
        end else begin
          wants[s] = slot_busy[s] & slot_state[s].complete & (slot_state[s].rank == 3'(q));
        end
      end
    end
    assign offer_valid[q] = |wants;
    assign offer_slot[q]  = lowest_slot(wants);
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
    if (!rst_n) begin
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
    if (!rst_n) begin
      request_groups <= '0;
    end else begin
      request_groups <= request_groups_next;
    end
  end

  assign idle = ~(|request_valid) & ~grant_q_valid & ~read_valid & ~operand_valid & ~add_valid & ~round_valid
              & ~(|slot_busy) & ~(|pull_valid) & ~(|answer_valid) & ~lane[0].valid & ~lane[1].valid;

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
    if (!rst_n) begin
      error <= 2'b00;
    end else begin
      error[0] <= request_fail;
      error[1] <= grant_q_fail | read_fail | operand_fail | add_fail | round_fail | answer_fail | lane_fail;
    end
  end

endmodule
