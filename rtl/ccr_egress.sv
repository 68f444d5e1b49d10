// ============================================================================
// ccr_egress.sv : one egress port, slot order, pulls and credits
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

  input  lane_t  [NUM_BANKS-1:0][1:0] lanes,
  input  lane_tag_t [NUM_BANKS-1:0][1:0] lane_tags_next,
  input  ready_t [NUM_BANKS-1:0]      ready,
  input  found_t [NUM_BANKS-1:0]      found,

  output pull_t                       pull,
  output done_t                       take,
  output done_t                       done,

  output logic                        link_valid,
  output logic   [31:0]               link_data,
  output logic   [15:0]               link_side,
  input  logic                        link_credit,

  output logic                        idle,
  output logic                        error
);

  localparam int CREDIT_BITS = $clog2(EG_CREDITS + 1);

  // Four rows of a window and the row four beyond cover the four cycles from
  // pull to lane twice at two cycles a row, so one refusal costs nothing.
  localparam int WINDOW     = 4;
  localparam int INDEX_BITS = 2;

  // Pulls chosen in the last three cycles are on their way; the fourth is
  // due on the lane in this cycle.
  localparam int PULL_STAGES = 4;

  localparam logic [4:0] TRAILER_FLIT = 5'(TRAILER_ROW);
  localparam logic [4:0] LAST_FLIT    = 5'(ROWS_PER_SLOT - 1);

  // ==========================================================================
  // Local reset
  // ==========================================================================

  (* keep *) logic reset_local_n;

  (* keep *) always_ff @(posedge clk) begin
    reset_local_n <= rst_n;
  end

  // ==========================================================================
  // State
  // ==========================================================================

  // Two windows take turns: the front window holds the slot being sent from
  // its expected row on, the other the first rows of the next slot. Entry i
  // holds the window's row that is i modulo 4, so lane k only ever fills
  // entries of its own row parity.
  typedef struct packed {
    logic       valid;
    logic [2:0] bank;
    logic [3:0] slot;
    logic       gather;
    logic [3:0] group;
    logic [2:0] rank;
    logic [4:0] chunk;
    logic       end_known;
    logic [4:0] end_flit;
  } slot_info_t;

  typedef struct packed {
    logic       valid;
    logic       window;
    logic [4:0] row;
    logic [4:0] flit;
  } pulled_t;

  typedef struct packed {
    logic [3:0]            slot;
    logic                  gather;
    logic [STAMP_BITS-1:0] stamp;
    logic [3:0]            group;
    logic [2:0]            rank;
    logic [4:0]            chunk;
  } known_t;

  typedef struct packed {
    logic   valid;
    logic   search;
    logic   candidate;
    known_t known;
  } offer_t;

  slot_info_t [1:0]                   info;
  logic       [1:0][NUM_BANKS-1:0]    lane_select;
  logic       [1:0][WINDOW-1:0]       have_low;
  logic       [1:0][WINDOW-1:0]       have_high;
  logic       [1:0][WINDOW-1:0][31:0] data_low;
  logic       [1:0][WINDOW-1:0][31:0] data_high;
  logic                               front;
  logic       [4:0]                   expected;
  pulled_t    [PULL_STAGES-1:0]       pipe;
  logic       [1:0][WINDOW-1:0]       waiting;
  offer_t     [NUM_BANKS-1:0]         offer;
  logic       [NUM_BANKS-1:0]         took_last;
  logic       [CREDIT_BITS-1:0]       credit_count;

  function automatic logic [4:0] row_of(input logic gather, input logic [4:0] flit);
    row_of = gather ? {1'b0, flit[4:1]} : flit;
  endfunction

  // stamp a is older than stamp b
  function automatic logic stamp_older(input logic [STAMP_BITS-1:0] a, input logic [STAMP_BITS-1:0] b);
    logic [STAMP_BITS-1:0] distance;
    distance    = b - a;
    stamp_older = (distance != '0) && !distance[STAMP_BITS-1];
  endfunction

  // ==========================================================================
  // Lane tags
  // ==========================================================================

  // Each port keeps its own copy of every bank's lane tag register, loaded
  // from the bank's next tag, so that the tags that steer this port are
  // local. Only the lane data then crosses SRAM column 1 in the cycle that
  // uses it (run pass-4: about 180 ps from a bank's tag register to the
  // first egress gate, ahead of some 20 gate levels). The copy resets and
  // loads exactly as the bank's own register, which the assertion holds.
  lane_tag_t [NUM_BANKS-1:0][1:0] lane_tags;

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      lane_tags <= '0;
    end else begin
      lane_tags <= lane_tags_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int k = 0; k < 2; k++) begin
        if (reset_local_n) begin
          assert ({lane_tags[b][k].valid, lane_tags[b][k].slot, lane_tags[b][k].row, lane_tags[b][k].op,
                   lane_tags[b][k].low, lane_tags[b][k].high, lane_tags[b][k].last, lane_tags[b][k].parity}
                  == {lanes[b][k].valid, lanes[b][k].slot, lanes[b][k].row, lanes[b][k].op,
                      lanes[b][k].low, lanes[b][k].high, lanes[b][k].last, lanes[b][k].parity});
        end
      end
    end
  end

  // ==========================================================================
  // Lanes of each window's bank
  // ==========================================================================

  // Each window selects the tags of its bank's lanes. The data of lane k is
  // selected once, for the front window when its lane k carries a row of
  // it, else for the next window, so a row for the next window that meets
  // one for the front window on the same lane is pulled again.
  lane_t [1:0][1:0] window_lane;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      window_lane[w] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int k = 0; k < 2; k++) begin
          lane_t tag;
          tag        = '0;
          tag.valid  = lane_tags[b][k].valid;
          tag.slot   = lane_tags[b][k].slot;
          tag.row    = lane_tags[b][k].row;
          tag.op     = lane_tags[b][k].op;
          tag.low    = lane_tags[b][k].low;
          tag.high   = lane_tags[b][k].high;
          tag.last   = lane_tags[b][k].last;
          tag.parity = lane_tags[b][k].parity;
          window_lane[w][k] = window_lane[w][k] | (tag & {$bits(tag){lane_select[w][b]}});
        end
      end
    end
  end

  // Each window's first row: the expected row for the front window, row 0 for
  // the next one.
  logic [1:0][4:0] base_row;
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      base_row[w] = (w == int'(front)) ? row_of(info[w].gather, expected) : 5'd0;
    end
  end

  // A lane row inside a window fills the halves that it carries. An end
  // answer or a row marked last tells where the chunk ends.
  logic       [1:0][WINDOW-1:0] fill_low;
  logic       [1:0][WINDOW-1:0] fill_high;
  logic       [1:0][1:0]        lane_match;
  slot_info_t [1:0]             info_seen;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int k = 0; k < 2; k++) begin
        logic [4:0] offset;
        offset           = window_lane[w][k].row - base_row[w];
        lane_match[w][k] = info[w].valid && window_lane[w][k].valid && (window_lane[w][k].slot == info[w].slot)
                        && (offset < 5'(WINDOW));
      end
    end
  end

  logic [1:0][NUM_BANKS-1:0] data_select;
  logic [1:0][63:0]          lane_data;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      data_select[k] = lane_match[front][k] ? lane_select[front] : lane_select[!front];
      lane_data[k]   = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        lane_data[k] = lane_data[k] | (lanes[b][k].data & {64{data_select[k][b]}});
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      info_seen[w] = info[w];
      fill_low[w]  = '0;
      fill_high[w] = '0;
      for (int k = 0; k < 2; k++) begin
        logic [4:0]            row;
        logic [INDEX_BITS-1:0] index;
        logic [4:0]            top_flit;
        row      = window_lane[w][k].row;
        index    = row[INDEX_BITS-1:0];
        top_flit = info[w].gather ? {row[3:0], window_lane[w][k].high} : row;
        if (lane_match[w][k]) begin
          if ((window_lane[w][k].op != OP_END) && ((w == int'(front)) || !lane_match[front][k])) begin
            fill_low[w][index]  = window_lane[w][k].low && !have_low[w][index];
            fill_high[w][index] = window_lane[w][k].high && !have_high[w][index];
          end
          if (window_lane[w][k].op == OP_END) begin
            info_seen[w].end_known = 1'b1;
            info_seen[w].end_flit  = top_flit - 5'd1;
          end else if ((window_lane[w][k].op != OP_TRAILER) && window_lane[w][k].last) begin
            info_seen[w].end_known = 1'b1;
            info_seen[w].end_flit  = top_flit;
          end
        end
      end
    end
  end

  // Each half has its own clock gate, since a lane fills only the halves that
  // it carries.
  for (genvar w = 0; w < 2; w++) begin : g_window
    for (genvar i = 0; i < WINDOW; i++) begin : g_entry
      logic low_clk;
      logic high_clk;

      ccr_clock_gate u_gate_low (
        .clk         (clk),
        .enable      (fill_low[w][i] | ~reset_local_n),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
      );

      ccr_clock_gate u_gate_high (
        .clk         (clk),
        .enable      (fill_high[w][i] | ~reset_local_n),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
      );

      logic [31:0] value_low;
      logic [31:0] value_high;

      always_ff @(posedge low_clk) begin
        value_low <= lane_data[i % 2][31:0];
      end

      always_ff @(posedge high_clk) begin
        value_high <= lane_data[i % 2][63:32];
      end

      assign data_low[w][i]  = value_low;
      assign data_high[w][i] = value_high;
    end
  end

  // halves held, with this cycle's lane rows
  logic [1:0][WINDOW-1:0] held_low;
  logic [1:0][WINDOW-1:0] held_high;
  assign held_low  = have_low | fill_low;
  assign held_high = have_high | fill_high;

  // ==========================================================================
  // Send the expected flit
  // ==========================================================================

  logic                  front_valid;
  logic                  front_gather;
  logic [4:0]            head_row;
  logic                  head_upper;
  logic [INDEX_BITS-1:0] head_index;
  logic                  head_lane;
  logic                  head_have;
  logic                  head_trailer;
  logic                  head_last;
  logic [31:0]           head_data;
  logic                  beyond;

  assign front_valid  = info[front].valid;
  assign front_gather = info[front].gather;
  assign head_row     = row_of(front_gather, expected);
  assign head_upper   = front_gather & expected[0];
  assign head_index   = head_row[INDEX_BITS-1:0];
  assign head_trailer = !front_gather && (expected == TRAILER_FLIT);

  // The head flit is taken straight from its lane in the cycle it arrives.
  always_comb begin
    logic [1:0]  op;
    logic [4:0]  row;
    logic        low;
    logic        high;
    logic [63:0] data;
    op        = window_lane[front][head_index[0]].op;
    row       = window_lane[front][head_index[0]].row;
    low       = window_lane[front][head_index[0]].low;
    high      = window_lane[front][head_index[0]].high;
    data      = lane_data[head_index[0]];
    head_lane = lane_match[front][head_index[0]] && (op != OP_END) && (row == head_row) && (head_upper ? high : low);
    head_have = head_lane || (head_upper ? have_high[front][head_index] : have_low[front][head_index]);
    if (head_lane) begin
      head_data = head_upper ? data[63:32] : data[31:0];
    end else begin
      head_data = head_upper ? data_high[front][head_index] : data_low[front][head_index];
    end
  end

  // A shard has no flit 16, and a result's trailer follows its data rows.
  assign beyond    = front_gather ? ((expected == TRAILER_FLIT)
                                     || (info_seen[front].end_known && (expected > info_seen[front].end_flit)))
                                  : (!head_trailer && info_seen[front].end_known && (expected > info_seen[front].end_flit));
  assign head_last = head_trailer || (info_seen[front].end_known && (expected == info_seen[front].end_flit));

  logic send;
  logic skip;
  logic finish;
  logic jump;

  assign send   = front_valid && head_have && !beyond && (credit_count != '0);
  assign skip   = front_valid && beyond;
  assign finish = (send && (head_trailer || (front_gather && head_last))) || (skip && front_gather);
  assign jump   = (send && !front_gather && !head_trailer && head_last) || (skip && !front_gather);

  // ==========================================================================
  // Offers and the slot to take
  // ==========================================================================

  // Every bank's stamp counter leaves reset at the same edge as this copy
  // and counts every cycle, so the two are equal, which the assertion holds.
  // Announcements take the copy's stamp, which keeps the banks' counters out
  // of the pick (run place-5: -11.6 ps from a bank's counter to the offers).
  logic [STAMP_BITS-1:0] stamp_now;

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      stamp_now <= '0;
    end else begin
      stamp_now <= stamp_now + STAMP_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (reset_local_n) begin
        assert (ready[b].stamp == stamp_now);
      end
    end
  end

  // The slot announced by each bank, as an offer
  known_t [NUM_BANKS-1:0] announcement;
  known_t [NUM_BANKS-1:0] result_slot;
  logic   [NUM_BANKS-1:0] announced;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      announced[b]           = ready[b].valid && ready[b].want[PORT];
      announcement[b].slot   = ready[b].slot;
      announcement[b].gather = ready[b].gather;
      announcement[b].stamp  = stamp_now;
      announcement[b].group  = ready[b].group;
      announcement[b].rank   = ready[b].rank;
      announcement[b].chunk  = ready[b].chunk;
      result_slot[b].slot    = found[b].slot;
      result_slot[b].gather  = found[b].gather;
      result_slot[b].stamp   = found[b].stamp;
      result_slot[b].group   = found[b].group;
      result_slot[b].rank    = found[b].rank;
      result_slot[b].chunk   = found[b].chunk;
    end
  end

  // A slot of a bank is older than the one it announces when the bank counts
  // one such slot, or two while this port's take of one of them reaches the
  // bank now (took_last is that take).
  logic [NUM_BANKS-1:0] older;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      older[b] = took_last[b] ? ready[b].older_two[PORT] : ready[b].older[PORT];
    end
  end

  // Per bank the known slot is the offer, or else a slot announced now with
  // no older slot of that bank waiting for this port.
  logic   [NUM_BANKS-1:0] known;
  logic   [NUM_BANKS-1:0] known_event;
  known_t [NUM_BANKS-1:0] known_offer;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      known_event[b] = !offer[b].valid && announced[b] && !older[b];
      known[b]       = offer[b].valid || known_event[b];
      known_offer[b] = offer[b].valid ? offer[b].known : announcement[b];
    end
  end

  // The first in bank order, replaced by each later one that is older. The
  // stamps are compared pairwise ahead of the known bits, which come last,
  // so the pick is a few gates behind them.
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0] stamp_before;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int c = 0; c < NUM_BANKS; c++) begin
        stamp_before[b][c] = stamp_older(known_offer[b].stamp, known_offer[c].stamp);
      end
    end
  end

  logic                 pick_valid;
  logic [NUM_BANKS-1:0] pick_select;
  logic [2:0]           pick_bank;
  logic                 pick_event;
  known_t               pick;

  always_comb begin
    pick_valid  = 1'b0;
    pick_select = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (known[b] && (!pick_valid || |(pick_select & stamp_before[b]))) begin
        pick_valid  = 1'b1;
        pick_select = NUM_BANKS'(1) << b;
      end
    end
    pick_bank  = 3'd0;
    pick_event = |(pick_select & known_event);
    pick       = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      pick_bank = pick_bank | (3'(b) & {3{pick_select[b]}});
      pick      = pick | (known_offer[b] & {$bits(known_t){pick_select[b]}});
    end
  end

  // ==========================================================================
  // Window update
  // ==========================================================================

  slot_info_t [1:0]                info_new;
  logic       [1:0][NUM_BANKS-1:0] lane_select_new;
  logic       [1:0][WINDOW-1:0]    have_low_new;
  logic       [1:0][WINDOW-1:0]    have_high_new;
  logic                            front_new;
  logic       [4:0]                expected_new;
  logic                            pick_used;
  logic                            target;
  logic       [1:0]                window_loaded;

  always_comb begin
    info_new        = info_seen;
    lane_select_new = lane_select;
    front_new       = front;
    expected_new    = expected;
    pick_used       = 1'b0;
    target          = !front;
    window_loaded   = 2'b00;
    have_low_new    = have_low | fill_low;
    have_high_new   = have_high | fill_high;

    // A row is given up once its last needed flit leaves, and its entry then
    // takes the row four beyond.
    if (send || skip) begin
      expected_new = expected + 5'd1;
      if (!front_gather || head_upper) begin
        have_low_new[front][head_index]  = 1'b0;
        have_high_new[front][head_index] = 1'b0;
      end
    end

    // Rows between the last result row and the trailer are never sent.
    if (jump) begin
      have_low_new[front]            = '0;
      have_high_new[front]           = '0;
      info_new[front].end_known      = 1'b0;
      expected_new                   = TRAILER_FLIT;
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
      info_new[target]        = '0;
      info_new[target].valid  = pick_valid;
      info_new[target].bank   = pick_bank;
      info_new[target].slot   = pick.slot;
      info_new[target].gather = pick.gather;
      info_new[target].group  = pick.group;
      info_new[target].rank   = pick.rank;
      info_new[target].chunk  = pick.chunk;
      have_low_new[target]    = '0;
      have_high_new[target]   = '0;
      window_loaded[target]   = 1'b1;
      pick_used               = pick_valid;
      for (int b = 0; b < NUM_BANKS; b++) begin
        lane_select_new[target][b] = pick_bank == 3'(b);
      end
    end
  end

  // ==========================================================================
  // Offer update
  // ==========================================================================

  // A search result seen in the cycle after a take may have run before the
  // bank saw the take, and may name the slot just taken. It is ignored: the
  // take marks the port again, so a later result follows.
  offer_t [NUM_BANKS-1:0] offer_new;
  logic   [NUM_BANKS-1:0] took_now;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      took_now[b] = pick_used && pick_select[b];
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      offer_t current;
      offer_t event_offer;
      logic   took;
      logic   result;
      current            = offer[b];
      event_offer        = current;
      event_offer.known  = announcement[b];
      took               = took_now[b];
      result             = found[b].valid && (found[b].port == 3'(PORT)) && !took_last[b];
      offer_new[b]       = current;

      if (took) begin
        // every take starts a search, and a slot announced meanwhile is kept
        offer_new[b]           = event_offer;
        offer_new[b].valid     = 1'b0;
        offer_new[b].search    = 1'b1;
        offer_new[b].candidate = announced[b] && !pick_event;
      end else if (result) begin
        offer_new[b].search    = 1'b0;
        offer_new[b].candidate = 1'b0;
        if (found[b].found) begin
          offer_new[b].valid = 1'b1;
          offer_new[b].known = result_slot[b];
        end else if (!current.valid && current.candidate) begin
          offer_new[b].valid = 1'b1;
        end else if (!current.valid && announced[b]) begin
          offer_new[b]        = event_offer;
          offer_new[b].valid  = 1'b1;
          offer_new[b].search = 1'b0;
        end
      end else if (announced[b] && !current.valid) begin
        if (!current.search || !older[b]) begin
          offer_new[b]           = event_offer;
          offer_new[b].valid     = 1'b1;
          offer_new[b].candidate = 1'b0;
        end else if (!current.candidate) begin
          offer_new[b]           = event_offer;
          offer_new[b].candidate = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Pulls
  // ==========================================================================

  // A flit is pulled when it is needed, not held and its row is not on its
  // way. The front window's choice is worked out both with and without this
  // cycle's send, which then only selects, to keep the path from the lanes
  // short.

  // Rows on their way lie within a few rows of the window, so three row bits
  // tell them apart. A pull is on its way for three cycles, a pull of a
  // waiting row for one.
  function automatic logic on_way(input pulled_t [PULL_STAGES-1:0] stages, input logic window, input logic [2:0] row,
                                  input logic waits);
    on_way = 1'b0;
    for (int j = 0; j < PULL_STAGES - 1; j++) begin
      if (stages[j].valid && (j == 0 || !waits) && (stages[j].window == window) && (stages[j].row[2:0] == row)) begin
        on_way = 1'b1;
      end
    end
  endfunction

  // Lowest needed flit of rows base to base + count - 1 that is not held.
  // Flits are counted from the base row's first flit, so that every test
  // against a row is a compare with a constant.
  function automatic logic [5:0] first_missing(input logic valid, input logic gather, input logic end_known,
                                               input logic [4:0] end_flit, input logic [WINDOW-1:0] low,
                                               input logic [WINDOW-1:0] high, input logic [WINDOW-1:0] waits,
                                               input pulled_t [PULL_STAGES-1:0] stages,
                                               input logic window, input logic [4:0] base, input logic [4:0] first,
                                               input int count);
    logic [5:0] base_flit;
    logic [5:0] from;
    logic [5:0] upto;
    logic [5:0] data_end;
    logic [5:0] trailer;
    logic       trailer_ok;
    logic [5:0] choice;
    base_flit  = gather ? {base, 1'b0} : {1'b0, base};
    from       = {1'b0, first} - base_flit;
    upto       = {1'b0, end_flit} - base_flit;
    data_end   = 6'(LAST_FLIT) - base_flit;
    trailer    = 6'(TRAILER_FLIT) - base_flit;
    trailer_ok = !gather && (end_known || (first == TRAILER_FLIT));
    choice     = '0;
    for (int j = WINDOW; j >= 0; j--) begin
      logic [2:0]            row;
      logic [INDEX_BITS-1:0] index;
      logic [5:0]            low_offset;
      logic [5:0]            high_offset;
      logic                  low_missing;
      logic                  high_missing;
      row          = base[2:0] + 3'(j);
      index        = row[INDEX_BITS-1:0];
      low_offset   = gather ? 6'(2 * j) : 6'(j);
      high_offset  = 6'(2 * j + 1);
      low_missing  = !from[5] && (low_offset >= from) && (j == WINDOW || !low[index])
                  && ((!data_end[5] && (low_offset <= data_end) && (!end_known || (!upto[5] && (low_offset <= upto))))
                      || (trailer_ok && (low_offset == trailer)));
      high_missing = gather && !from[5] && (high_offset >= from) && (j == WINDOW || !high[index])
                  && !data_end[5] && (high_offset <= data_end) && (!end_known || (!upto[5] && (high_offset <= upto)));
      if (valid && (j < count) && (low_missing || high_missing) && !on_way(stages, window, row, waits[index])) begin
        choice = {1'b1, low_missing ? 5'(base_flit + low_offset) : 5'(base_flit + high_offset)};
      end
    end
    first_missing = choice;
  endfunction

  // The row four beyond may be pulled when the expected row is fully held and
  // credits cover it, so its entry is free when the answer arrives.
  logic       head_row_held;
  logic       beyond_ok;
  logic [5:0] front_hold;
  logic [5:0] front_sent;
  logic [5:0] other_first;

  always_comb begin
    logic low_need;
    logic high_need;
    low_need      = front_gather ? !expected[0] : 1'b1;
    high_need     = front_gather && (!info_seen[front].end_known || (info_seen[front].end_flit != {head_row[3:0], 1'b0}));
    head_row_held = (!low_need || held_low[front][head_index]) && (!high_need || held_high[front][head_index])
                 && front_gather;
    beyond_ok     = head_row_held && (credit_count >= CREDIT_BITS'(2));
  end

  assign front_hold  = first_missing(info[front].valid, front_gather, info_seen[front].end_known,
                                     info_seen[front].end_flit, held_low[front], held_high[front], waiting[front], pipe,
                                     front, head_row, expected, beyond_ok ? WINDOW + 1 : WINDOW);
  assign front_sent  = first_missing(info[front].valid, front_gather, info_seen[front].end_known,
                                     info_seen[front].end_flit, held_low[front], held_high[front], waiting[front], pipe,
                                     front, head_row, expected + 5'd1, beyond_ok ? WINDOW + 1 : WINDOW);
  assign other_first = first_missing(info[!front].valid, info[!front].gather, info_seen[!front].end_known,
                                     info_seen[!front].end_flit, held_low[!front], held_high[!front], waiting[!front], pipe,
                                     !front, 5'd0, 5'd0, WINDOW);

  pull_t   pull_new;
  pulled_t pulled_new;

  always_comb begin
    logic [5:0] choice;
    logic       other;
    logic       window;

    choice = '0;
    other  = 1'b0;
    if (!front_valid || finish || jump) begin
      choice = other_first;
      other  = 1'b1;
    end else if (send && front_sent[5]) begin
      choice = front_sent;
    end else if (!send && front_hold[5]) begin
      choice = front_hold;
    end else begin
      choice = other_first;
      other  = 1'b1;
    end

    window         = other ? !front : front;
    pull_new.valid = choice[5];
    pull_new.bank  = info[window].bank;
    pull_new.slot  = info[window].slot;
    pull_new.flit  = choice[4:0];

    pulled_new.valid  = choice[5];
    pulled_new.window = window;
    pulled_new.flit   = choice[4:0];
    pulled_new.row    = row_of(info[window].gather, choice[4:0]);
  end

  // Pulls on their way. A window given a new slot forgets its old ones.
  pulled_t [PULL_STAGES-1:0] pipe_next;
  always_comb begin
    pipe_next[0] = pulled_new;
    for (int j = 1; j < PULL_STAGES; j++) begin
      pipe_next[j] = pipe[j-1];
    end
    for (int j = 0; j < PULL_STAGES; j++) begin
      if (window_loaded[pipe_next[j].window]) begin
        pipe_next[j].valid = 1'b0;
      end
    end
  end

  // A pull due now whose flit is not held and whose row is still in its
  // window was refused, and the row waits until a lane row fills its entry.
  // A waiting row is pulled every other cycle. Every cycle would cost a second
  // read of the row, from the pull chosen three cycles after the answered one,
  // which reaches the pick after the answer has left the lane. Each row waits
  // on its own, because two refused rows sharing one mark take turns every
  // fourth cycle, in step with their SRAMs' reduce reads.
  logic [1:0][WINDOW-1:0] waiting_new;
  always_comb begin
    logic                  window;
    logic [INDEX_BITS-1:0] index;
    logic                  held;
    logic [4:0]            offset;
    window      = pipe[PULL_STAGES-1].window;
    index       = pipe[PULL_STAGES-1].row[INDEX_BITS-1:0];
    held        = (info[window].gather && pipe[PULL_STAGES-1].flit[0]) ? held_high[window][index] : held_low[window][index];
    offset      = pipe[PULL_STAGES-1].row - base_row[window];
    waiting_new = waiting & ~(fill_low | fill_high);
    for (int w = 0; w < 2; w++) begin
      if (window_loaded[w]) begin
        waiting_new[w] = '0;
      end
    end
    if (pipe[PULL_STAGES-1].valid && !held && info[window].valid && (offset < 5'(WINDOW)) && !window_loaded[window]) begin
      waiting_new[window][index] = 1'b1;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      info         <= '0;
      lane_select  <= '0;
      have_low     <= '0;
      have_high    <= '0;
      front        <= 1'b0;
      expected     <= 5'd0;
      pipe         <= '0;
      waiting      <= '0;
      offer        <= '0;
      took_last    <= '0;
      pull         <= '0;
      take         <= '0;
      done         <= '0;
    end else begin
      info         <= info_new;
      lane_select  <= lane_select_new;
      have_low     <= have_low_new;
      have_high    <= have_high_new;
      front        <= front_new;
      expected     <= expected_new;
      offer        <= offer_new;
      took_last    <= took_now;
      pull         <= pull_new;
      take.valid   <= pick_used;
      take.bank    <= pick_bank;
      take.slot    <= pick.slot;
      done.valid   <= finish;
      done.bank    <= info[front].bank;
      done.slot    <= info[front].slot;

      waiting      <= waiting_new;
      pipe         <= pipe_next;
    end
  end

  // ==========================================================================
  // Credits and output register
  // ==========================================================================

  // The credits start at EG_CREDITS at the edge at which the local reset ends.
  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      credit_count <= CREDIT_BITS'(EG_CREDITS);
    end else begin
      credit_count <= credit_count + CREDIT_BITS'(link_credit) - CREDIT_BITS'(send);
    end
  end

  // The sideband is rebuilt from the lane tag with fresh parity.
  logic [1:0]  head_op;
  logic [15:1] side_fields;

  assign head_op     = head_trailer ? OP_TRAILER : (front_gather ? OP_SHARD : OP_REDUCE);
  assign side_fields = {head_op, info_seen[front].group, info_seen[front].rank, info_seen[front].chunk, head_last};

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      link_valid <= 1'b0;
      link_data  <= 32'd0;
      link_side  <= 16'd0;
    end else begin
      link_valid <= send;
      link_data  <= send ? head_data : 32'd0;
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
    if (!reset_local_n) begin
      error <= 1'b0;
    end else begin
      error <= info[front].valid && lane_fail;
    end
  end

  assign idle = !info[0].valid
             && !info[1].valid
             && !pull.valid
             && !take.valid
             && !done.valid
             && !link_valid
             && (credit_count == CREDIT_BITS'(EG_CREDITS));

endmodule
