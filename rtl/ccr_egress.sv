// ============================================================================
// ccr_egress.sv : one egress port, slot service, pulls and credits
// ============================================================================

module ccr_egress
  import ccr_pkg::*;
#(
  parameter int PORT       = 0,
  parameter int NUM_BANKS  = 4,
  parameter int EG_CREDITS = 12
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  lane_t [NUM_BANKS-1:0][1:0] lanes,
  input  logic  [NUM_BANKS-1:0]      offer_valid,
  input  logic  [NUM_BANKS-1:0][3:0] offer_slot,

  output pull_t                      pull,
  output done_t                      done,

  output logic                       link_valid,
  output logic  [31:0]               link_data,
  output logic  [15:0]               link_side,
  input  logic                       link_credit,

  output logic                       idle,
  output logic                       error
);

  localparam int CREDIT_BITS = $clog2(EG_CREDITS + 1);

  // Four rows cover the three edges from pull to lane plus the row being
  // sent, which is the least that keeps one row per cycle.
  localparam int WINDOW     = 4;
  localparam int INDEX_BITS = $clog2(WINDOW);

  // The age of a pulled row is 1 in the cycle its answer is due on the lane.
  localparam logic [2:0] PULL_AGE = 3'd4;

  localparam logic [4:0] LAST_DATA_ROW = 5'(ROWS_PER_SLOT - 1);

  // ==========================================================================
  // Windows
  // ==========================================================================

  // Two windows take turns: the front window holds the slot being sent from
  // its expected row on, the other the first rows of the next slot. Entry i
  // holds the window's row that is i modulo the window size, so lane k only
  // ever fills entries of its own row parity.
  typedef struct packed {
    logic       valid;
    logic [2:0] bank;
    logic [3:0] slot;
    logic [3:0] group;
    logic [2:0] rank;
    logic [4:0] chunk;
    logic       result;
    logic       end_known;
    logic [4:0] end_row;
  } slot_info_t;

  typedef struct packed {
    logic       have;
    logic [2:0] age;
  } mark_t;

  typedef struct packed {
    logic [1:0]  op;
    logic        last;
    logic [31:0] data;
  } row_t;

  slot_info_t [1:0]             info;
  mark_t      [1:0][WINDOW-1:0] mark;
  row_t       [1:0][WINDOW-1:0] stored;
  logic                         front;
  logic       [4:0]             expected_row;

  logic [CREDIT_BITS-1:0] credit_count;
  logic [2:0]             choice_start;

  // ==========================================================================
  // Lanes of each window's bank
  // ==========================================================================

  // The bank of each window is also kept one-hot, since it selects some
  // hundred lane bits.
  logic  [1:0][NUM_BANKS-1:0] lane_select;
  lane_t [1:0][1:0]           window_lane;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      window_lane[w] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        window_lane[w] = window_lane[w] | (lanes[b] & {$bits(lanes[b]){lane_select[w][b]}});
      end
    end
  end

  // a lane row lands in a window when it is for the window's slot and range
  logic [1:0][WINDOW-1:0] hit;
  slot_info_t [1:0]       info_seen;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic [4:0] base;
      base         = (w == int'(front)) ? expected_row : 5'd0;
      info_seen[w] = info[w];
      for (int i = 0; i < WINDOW; i++) begin
        logic       valid;
        logic [3:0] slot;
        logic [4:0] row;
        logic [1:0] op;
        logic       last;
        logic [4:0] offset;
        valid     = window_lane[w][i % 2].valid;
        slot      = window_lane[w][i % 2].slot;
        row       = window_lane[w][i % 2].row;
        op        = window_lane[w][i % 2].op;
        last      = window_lane[w][i % 2].last;
        offset    = row - base;
        hit[w][i] = info[w].valid && valid && (slot == info[w].slot) && (row[INDEX_BITS-1:0] == INDEX_BITS'(i))
                 && (offset < 5'(WINDOW)) && !mark[w][i].have;
        if (hit[w][i]) begin
          info_seen[w].group = window_lane[w][i % 2].group;
          info_seen[w].rank  = window_lane[w][i % 2].rank;
          info_seen[w].chunk = window_lane[w][i % 2].chunk;
          if ((op == OP_REDUCE) || (op == OP_TRAILER)) begin
            info_seen[w].result = 1'b1;
          end
          if ((op == OP_END) || ((op != OP_TRAILER) && last)) begin
            info_seen[w].end_known = 1'b1;
            info_seen[w].end_row   = row;
          end
        end
      end
    end
  end

  // Row payload is written only by its own lane, so each entry has a clock
  // gate and no input select.
  for (genvar w = 0; w < 2; w++) begin : g_window
    for (genvar i = 0; i < WINDOW; i++) begin : g_entry
      logic gated_clk;
      row_t value;

      ccr_clock_gate u_gate (
        .clk         (clk),
        .enable      (hit[w][i] || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= {window_lane[w][i % 2].op, window_lane[w][i % 2].last, window_lane[w][i % 2].data};
      end

      assign stored[w][i] = value;
    end
  end

  // ==========================================================================
  // Send the expected row
  // ==========================================================================

  // The head row is taken straight from its lane in the cycle it arrives.
  logic [INDEX_BITS-1:0] head_index;
  logic                  head_hit;
  logic                  head_have;
  row_t                  head_stored;
  row_t                  head_lane;
  row_t                  head;
  logic                  front_valid;
  logic                  front_result;

  assign head_index   = expected_row[INDEX_BITS-1:0];
  assign front_valid  = info[front].valid;
  assign front_result = info_seen[front].result;
  assign head_hit     = hit[front][head_index];
  assign head_have    = head_hit || mark[front][head_index].have;

  always_comb begin
    head_stored = '0;
    head_lane   = '0;
    for (int w = 0; w < 2; w++) begin
      for (int i = 0; i < WINDOW; i++) begin
        head_stored = head_stored | (stored[w][i] & {$bits(row_t){(w == int'(front)) && (i == int'(head_index))}});
      end
      for (int k = 0; k < 2; k++) begin
        head_lane = head_lane | ({window_lane[w][k].op, window_lane[w][k].last, window_lane[w][k].data}
                               & {$bits(row_t){(w == int'(front)) && (k == int'(head_index[0]))}});
      end
    end
    head = head_hit ? head_lane : head_stored;
  end

  logic send;
  logic skip;
  logic finish;
  logic jump;

  assign send = front_valid && head_have && (head.op != OP_END) && (credit_count != '0);
  assign skip = front_valid && head_have && (head.op == OP_END);

  // A shard ends at its last row or an end answer. A result goes on to its
  // trailer in row 16 after either.
  assign finish = (send && (head.op == OP_TRAILER))
               || (send && (head.op == OP_SHARD) && head.last)
               || (skip && !front_result);
  assign jump   = (send && (head.op == OP_REDUCE) && head.last)
               || (skip && front_result);

  // ==========================================================================
  // Slot choice, round robin over banks
  // ==========================================================================

  // Offers that name a window's slot or the slot just finished are stale.
  logic [NUM_BANKS-1:0] candidate;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      candidate[b] = offer_valid[b];
      for (int w = 0; w < 2; w++) begin
        if (info[w].valid && (info[w].bank == 3'(b)) && (info[w].slot == offer_slot[b])) begin
          candidate[b] = 1'b0;
        end
      end
      if (done.valid && (done.bank == 3'(b)) && (done.slot == offer_slot[b])) begin
        candidate[b] = 1'b0;
      end
    end
  end

  logic       pick_valid;
  logic [2:0] pick_bank;
  logic [3:0] pick_slot;

  always_comb begin
    pick_valid = 1'b0;
    pick_bank  = 3'd0;
    pick_slot  = 4'd0;
    for (int k = NUM_BANKS - 1; k >= 0; k--) begin
      int b;
      b = (int'(choice_start) + k) % NUM_BANKS;
      if (candidate[b]) begin
        pick_valid = 1'b1;
        pick_bank  = 3'(b);
        pick_slot  = offer_slot[b];
      end
    end
  end

  // ==========================================================================
  // Window update
  // ==========================================================================

  slot_info_t [1:0]                info_new;
  mark_t      [1:0][WINDOW-1:0]    mark_new;
  logic       [1:0][NUM_BANKS-1:0] lane_select_new;
  logic                            front_new;
  logic       [4:0]                expected_new;
  logic                            pick_used;
  logic                            target;

  always_comb begin
    info_new        = info_seen;
    lane_select_new = lane_select;
    front_new       = front;
    expected_new    = expected_row;
    pick_used       = 1'b0;
    target          = !front;

    for (int w = 0; w < 2; w++) begin
      for (int i = 0; i < WINDOW; i++) begin
        mark_new[w][i].have = mark[w][i].have || hit[w][i];
        mark_new[w][i].age  = mark[w][i].age;
      end
    end

    // the sent row's entry moves on to the row a window ahead
    if (send || skip) begin
      mark_new[front][head_index] = '0;
      expected_new               = expected_row + 5'd1;
    end

    // Rows between the last result row and the trailer are never sent.
    if (jump) begin
      mark_new[front]           = '0;
      info_new[front].end_known = 1'b0;
      expected_new             = 5'(TRAILER_ROW);
    end

    // The finished or idle window takes the new pick. With a next slot
    // waiting, the windows swap and the old front takes the pick.
    if (finish || !info[front].valid || !info[!front].valid) begin
      if (finish && info[!front].valid) begin
        front_new    = !front;
        expected_new = 5'd0;
        target       = front;
      end else if (finish || !info[front].valid) begin
        expected_new = 5'd0;
        target       = front;
      end
      info_new[target]       = '0;
      info_new[target].valid = pick_valid;
      info_new[target].bank  = pick_bank;
      info_new[target].slot  = pick_slot;
      mark_new[target]       = '0;
      pick_used              = pick_valid;
      for (int b = 0; b < NUM_BANKS; b++) begin
        lane_select_new[target][b] = pick_bank == 3'(b);
      end
    end
  end

  // ==========================================================================
  // Pulls
  // ==========================================================================

  // A row is pulled when it is needed, not held and not on its way. The
  // choices below are worked out before this cycle's send is known, which
  // then only selects among them, to keep the path from the lanes short.
  // A slot picked in this cycle pulls from the next one.
  function automatic logic row_needed(input logic result, input logic end_known, input logic [4:0] end_row,
                                      input logic [4:0] row, input logic [4:0] expected);
    if (row <= LAST_DATA_ROW) begin
      row_needed = !end_known || (row <= end_row);
    end else if (row == 5'(TRAILER_ROW)) begin
      row_needed = result || (expected == 5'(TRAILER_ROW));
    end else begin
      row_needed = 1'b0;
    end
  endfunction

  // lowest needed row from a base that is neither held nor on its way
  function automatic logic [5:0] first_free(input logic valid, input logic result, input logic end_known,
                                            input logic [4:0] end_row, input mark_t [WINDOW-1:0] marks,
                                            input logic [WINDOW-1:0] arriving, input logic [4:0] base,
                                            input logic head_sent);
    logic [5:0] choice;
    choice = '0;
    for (int j = WINDOW - 1; j >= 0; j--) begin
      logic [4:0]            row;
      logic [INDEX_BITS-1:0] index;
      logic                  free;
      row   = base + 5'(j);
      index = row[INDEX_BITS-1:0];
      free  = !marks[index].have && !arriving[index] && (marks[index].age == 3'd0);
      if (head_sent && (j == WINDOW - 1)) begin
        free = 1'b1;
      end
      if (valid && free && row_needed(result, end_known, end_row, row, base)) begin
        choice = {1'b1, row};
      end
    end
    first_free = choice;
  endfunction

  logic [5:0] front_hold;
  logic [5:0] front_sent;
  logic [5:0] other_first;

  assign front_hold   = first_free(info[front].valid, info[front].result, info[front].end_known, info[front].end_row,
                                   mark[front], hit[front], expected_row, 1'b0);
  assign front_sent   = first_free(info[front].valid, info[front].result, info[front].end_known, info[front].end_row,
                                   mark[front], hit[front], expected_row + 5'd1, 1'b1);
  assign other_first  = first_free(info[!front].valid, info[!front].result, info[!front].end_known, info[!front].end_row,
                                   mark[!front], hit[!front], 5'd0, 1'b0);

  // A pull that went unanswered, mostly one that lost its SRAM to another
  // port, holds every pull for one cycle. The retry then falls five cycles
  // after the first try, which moves the port to the other SRAM phase from
  // the port that won.
  logic [1:0] window_missed;
  logic       missed;

  always_comb begin
    window_missed = 2'b00;
    for (int w = 0; w < 2; w++) begin
      for (int i = 0; i < WINDOW; i++) begin
        if (info[w].valid && !mark[w][i].have && !hit[w][i] && (mark[w][i].age == 3'd1)) begin
          window_missed[w] = 1'b1;
        end
      end
    end
  end

  // a window given up in this cycle misses nothing
  assign missed = window_missed[!front] || (window_missed[front] && !finish && !jump);

  pull_t                        pull_new;
  logic                         pull_window;
  mark_t      [1:0][WINDOW-1:0] mark_next;

  always_comb begin
    logic [5:0] choice;
    logic       other;

    choice = '0;
    other  = 1'b0;
    if (!front_valid) begin
      choice = '0;
    end else if (finish) begin
      choice = other_first;
      other  = 1'b1;
    end else if (jump) begin
      choice = {1'b1, 5'(TRAILER_ROW)};
    end else if (send && front_sent[5]) begin
      choice = front_sent;
    end else if (!send && front_hold[5]) begin
      choice = front_hold;
    end else begin
      choice = other_first;
      other  = 1'b1;
    end

    pull_window    = other ? !front : front;
    pull_new.valid = choice[5] && !missed;
    pull_new.bank  = info[pull_window].bank;
    pull_new.slot  = info[pull_window].slot;
    pull_new.row   = choice[4:0];

    // ages run down, and the pulled entry starts again
    for (int w = 0; w < 2; w++) begin
      for (int i = 0; i < WINDOW; i++) begin
        mark_next[w][i] = mark_new[w][i];
        if (mark_new[w][i].age != 3'd0) begin
          mark_next[w][i].age = mark_new[w][i].age - 3'd1;
        end
      end
    end
    if (pull_new.valid) begin
      mark_next[pull_window][pull_new.row[INDEX_BITS-1:0]].age = PULL_AGE;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info         <= '0;
      lane_select  <= '0;
      mark         <= '0;
      front         <= 1'b0;
      expected_row <= 5'd0;
      choice_start <= 3'(PORT % NUM_BANKS);
      pull         <= '0;
      done         <= '0;
    end else begin
      info         <= info_new;
      lane_select  <= lane_select_new;
      mark         <= mark_next;
      front         <= front_new;
      expected_row <= expected_new;
      pull         <= pull_new;
      done.valid   <= finish;
      done.bank    <= info[front].bank;
      done.slot    <= info[front].slot;
      if (pick_used) begin
        choice_start <= (pick_bank == 3'(NUM_BANKS - 1)) ? 3'd0 : pick_bank + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Credits and output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= CREDIT_BITS'(EG_CREDITS);
    end else begin
      credit_count <= credit_count + CREDIT_BITS'(link_credit) - CREDIT_BITS'(send);
    end
  end

  // The sideband is rebuilt from the lane tag with fresh parity.
  logic [15:1] side_fields;

  assign side_fields = {head.op, info_seen[front].group, info_seen[front].rank, info_seen[front].chunk, head.last};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_data  <= 32'd0;
      link_side  <= 16'd0;
    end else begin
      link_valid <= send;
      link_data  <= send ? head.data : 32'd0;
      link_side  <= send ? {side_fields, ^side_fields} : 16'd0;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  logic lane_fail;

  assign lane_fail = (lane_parity(window_lane[front][0]) != window_lane[front][0].parity)
                  || (lane_parity(window_lane[front][1]) != window_lane[front][1].parity);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else begin
      error <= info[front].valid && lane_fail;
    end
  end

  assign idle = !info[0].valid
             && !info[1].valid
             && !pull.valid
             && !done.valid
             && !link_valid
             && (credit_count == CREDIT_BITS'(EG_CREDITS));

endmodule
