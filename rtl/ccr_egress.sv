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
  // State
  // ==========================================================================

  // Two windows take turns: the front window holds the slot being sent from
  // its expected row on, the next window the first rows of the following
  // slot. Entry i holds the window's row that is i modulo 4, so lane k only
  // ever fills entries of its own row parity.
  //
  // Window control state is kept by role and moves across when the windows
  // swap, so no select by a pointer register lies ahead of the send decision.
  // In run place-6 such a pointer reached the offers through 21 levels. The
  // window data stays in the entry set that the lane filled, and front_set
  // names the set of the front window.
  localparam int FRONT = 0;
  localparam int NEXT  = 1;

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
  logic                               front_set;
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
        if (checks_on) begin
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

  // Rows of each window, from the expected row for the front window and from
  // row 0 for the next one. The front window's rows are registers of their
  // own, loaded with the rows of the expected flit's next value, so that no
  // adder lies ahead of the lane compares. The assertion holds them equal to
  // the rows worked out from the expected flit.
  logic [1:0][WINDOW-1:0][4:0] window_rows;
  logic [WINDOW-1:0][4:0]      front_rows;

  always_comb begin
    for (int j = 0; j < WINDOW; j++) begin
      window_rows[FRONT][j] = front_rows[j];
      window_rows[NEXT][j]  = 5'(j);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < WINDOW; j++) begin
      if (checks_on) begin
        assert (front_rows[j] == row_of(info[FRONT].gather, expected) + 5'(j));
      end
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
        logic in_window;
        in_window = 1'b0;
        for (int j = 0; j < WINDOW; j++) begin
          in_window = in_window | (window_lane[w][k].row == window_rows[w][j]);
        end
        lane_match[w][k] = info[w].valid && window_lane[w][k].valid && (window_lane[w][k].slot == info[w].slot)
                        && in_window;
      end
    end
  end

  logic [1:0][NUM_BANKS-1:0] data_select;
  logic [1:0][63:0]          lane_data;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      data_select[k] = lane_match[FRONT][k] ? lane_select[FRONT] : lane_select[NEXT];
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
          if ((window_lane[w][k].op != OP_END) && ((w == FRONT) || !lane_match[FRONT][k])) begin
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

  // Fills by entry set. The clock-gate enables take their own copy of
  // front_set, kept apart from the one that selects the head data so that
  // its load stays small. The assertion holds the two equal.
  (* keep *) logic fill_front_set;

  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (fill_front_set == front_set);
    end
  end

  logic [1:0][WINDOW-1:0] set_fill_low;
  logic [1:0][WINDOW-1:0] set_fill_high;
  assign set_fill_low[0]  = fill_front_set ? fill_low[NEXT] : fill_low[FRONT];
  assign set_fill_low[1]  = fill_front_set ? fill_low[FRONT] : fill_low[NEXT];
  assign set_fill_high[0] = fill_front_set ? fill_high[NEXT] : fill_high[FRONT];
  assign set_fill_high[1] = fill_front_set ? fill_high[FRONT] : fill_high[NEXT];

  // Each half has its own clock gate, since a lane fills only the halves that
  // it carries.
  for (genvar w = 0; w < 2; w++) begin : g_window
    for (genvar i = 0; i < WINDOW; i++) begin : g_entry
      logic low_clk;
      logic high_clk;

      ccr_clock_gate u_gate_low (
        .clk         (clk),
        .enable      (set_fill_low[w][i] | ~reset_local_n),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
      );

      ccr_clock_gate u_gate_high (
        .clk         (clk),
        .enable      (set_fill_high[w][i] | ~reset_local_n),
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

  assign front_valid  = info[FRONT].valid;
  assign front_gather = info[FRONT].gather;
  assign head_row     = row_of(front_gather, expected);
  assign head_upper   = front_gather & expected[0];
  assign head_index   = head_row[INDEX_BITS-1:0];
  assign head_trailer = !front_gather && (expected == TRAILER_FLIT);

  // The head flit is taken straight from its lane in the cycle it arrives.
  // Both lanes are tested and the head row's lane is selected last.
  logic [1:0] lane_head;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      lane_head[k] = front_valid && window_lane[FRONT][k].valid && (window_lane[FRONT][k].slot == info[FRONT].slot)
                  && (window_lane[FRONT][k].op != OP_END) && (window_lane[FRONT][k].row == front_rows[0])
                  && (head_upper ? window_lane[FRONT][k].high : window_lane[FRONT][k].low);
    end
  end

  always_comb begin
    logic [63:0] data;
    data      = lane_data[head_index[0]];
    head_lane = lane_head[head_index[0]];
    head_have = head_lane || (head_upper ? have_high[FRONT][head_index] : have_low[FRONT][head_index]);
    if (head_lane) begin
      head_data = head_upper ? data[63:32] : data[31:0];
    end else begin
      head_data = head_upper ? data_high[front_set][head_index] : data_low[front_set][head_index];
    end
  end

  // Chunk end against the expected flit. Each lane's end is compared with
  // the expected flit beside the stored end, and the latest end known is
  // selected last. An end answer names the flit after the last one.
  logic [4:0] expected_next;
  logic [1:0] end_here;
  logic [1:0] end_past;
  logic [1:0] end_at;
  logic       stored_past;
  logic       stored_at;
  logic       known_past;
  logic       known_at;

  assign expected_next = expected + 5'd1;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [4:0] top_flit;
      top_flit = front_gather ? {window_lane[FRONT][k].row[3:0], window_lane[FRONT][k].high} : window_lane[FRONT][k].row;
      if (window_lane[FRONT][k].op == OP_END) begin
        end_here[k] = lane_match[FRONT][k];
        end_past[k] = (top_flit != 5'd0) && (expected >= top_flit);
        end_at[k]   = expected_next == top_flit;
      end else begin
        end_here[k] = lane_match[FRONT][k] && (window_lane[FRONT][k].op != OP_TRAILER) && window_lane[FRONT][k].last;
        end_past[k] = expected > top_flit;
        end_at[k]   = expected == top_flit;
      end
    end
  end

  assign stored_past = info[FRONT].end_known && (expected > info[FRONT].end_flit);
  assign stored_at   = info[FRONT].end_known && (expected == info[FRONT].end_flit);
  assign known_past  = end_here[1] ? end_past[1] : (end_here[0] ? end_past[0] : stored_past);
  assign known_at    = end_here[1] ? end_at[1] : (end_here[0] ? end_at[0] : stored_at);

  // A shard has no flit 16, and a result's trailer follows its data rows.
  assign beyond    = front_gather ? ((expected == TRAILER_FLIT) || known_past) : (!head_trailer && known_past);
  assign head_last = head_trailer || known_at;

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
      if (checks_on) begin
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
  // stamps are compared pairwise ahead of the known bits, and the pick is
  // worked out for every set of known banks, so the known bits, which come
  // from the announcements, only select among the results.
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0]    stamp_before;
  logic [2**NUM_BANKS-1:0][NUM_BANKS-1:0] pick_among;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int c = 0; c < NUM_BANKS; c++) begin
        stamp_before[b][c] = stamp_older(known_offer[b].stamp, known_offer[c].stamp);
      end
    end
  end

  always_comb begin
    for (int v = 0; v < 2**NUM_BANKS; v++) begin
      logic [NUM_BANKS-1:0] banks;
      logic [NUM_BANKS-1:0] choice;
      banks  = NUM_BANKS'(v);
      choice = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (banks[b] && ((choice == '0) || |(choice & stamp_before[b]))) begin
          choice = NUM_BANKS'(1) << b;
        end
      end
      pick_among[v] = choice;
    end
  end

  logic                 pick_valid;
  logic [NUM_BANKS-1:0] pick_select;
  logic [2:0]           pick_bank;
  logic                 pick_event;
  known_t               pick;

  always_comb begin
    pick_valid  = |known;
    pick_select = pick_among[known];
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
  logic       [4:0]                expected_new;
  logic       [WINDOW-1:0][4:0]    front_rows_new;
  logic                            load_pick;
  logic                            pick_used;
  logic                            swap;
  logic       [1:0]                window_loaded;
  slot_info_t                      pick_info;
  logic       [NUM_BANKS-1:0]      pick_lanes;

  // The finished or idle window takes the new pick. With a next slot
  // waiting, the windows swap and the old front takes the pick as the next
  // window. Loads are named by the role that a window has before the swap.
  assign load_pick            = finish || !info[FRONT].valid || !info[NEXT].valid;
  assign swap                 = finish && info[NEXT].valid;
  assign window_loaded[FRONT] = finish || !info[FRONT].valid;
  assign window_loaded[NEXT]  = load_pick && !window_loaded[FRONT];
  assign pick_used            = load_pick && pick_valid;

  always_comb begin
    pick_info        = '0;
    pick_info.valid  = pick_valid;
    pick_info.bank   = pick_bank;
    pick_info.slot   = pick.slot;
    pick_info.gather = pick.gather;
    pick_info.group  = pick.group;
    pick_info.rank   = pick.rank;
    pick_info.chunk  = pick.chunk;
    for (int b = 0; b < NUM_BANKS; b++) begin
      pick_lanes[b] = pick_bank == 3'(b);
    end
  end

  always_comb begin
    slot_info_t             front_info;
    logic [WINDOW-1:0]      front_low;
    logic [WINDOW-1:0]      front_high;

    front_info   = info_seen[FRONT];
    front_low    = held_low[FRONT];
    front_high   = held_high[FRONT];
    expected_new = expected;

    // A row is given up once its last needed flit leaves, and its entry then
    // takes the row four beyond.
    if (send || skip) begin
      expected_new = expected_next;
      if (!front_gather || head_upper) begin
        front_low[head_index]  = 1'b0;
        front_high[head_index] = 1'b0;
      end
    end

    // Rows between the last result row and the trailer are never sent.
    if (jump) begin
      front_low            = '0;
      front_high           = '0;
      front_info.end_known = 1'b0;
      expected_new         = TRAILER_FLIT;
    end

    if (window_loaded[FRONT]) begin
      expected_new = 5'd0;
    end

    // rows of the new expected flit
    for (int j = 0; j < WINDOW; j++) begin
      if (window_loaded[FRONT]) begin
        front_rows_new[j] = 5'(j);
      end else if (jump) begin
        front_rows_new[j] = TRAILER_FLIT + 5'(j);
      end else if (send || skip) begin
        front_rows_new[j] = row_of(front_gather, expected_next) + 5'(j);
      end else begin
        front_rows_new[j] = front_rows[j];
      end
    end

    // front role
    if (swap) begin
      info_new[FRONT]        = info_seen[NEXT];
      have_low_new[FRONT]    = held_low[NEXT];
      have_high_new[FRONT]   = held_high[NEXT];
      lane_select_new[FRONT] = lane_select[NEXT];
    end else if (window_loaded[FRONT]) begin
      info_new[FRONT]        = pick_info;
      have_low_new[FRONT]    = '0;
      have_high_new[FRONT]   = '0;
      lane_select_new[FRONT] = pick_lanes;
    end else begin
      info_new[FRONT]        = front_info;
      have_low_new[FRONT]    = front_low;
      have_high_new[FRONT]   = front_high;
      lane_select_new[FRONT] = lane_select[FRONT];
    end

    // next role
    if (swap || window_loaded[NEXT]) begin
      info_new[NEXT]        = pick_info;
      have_low_new[NEXT]    = '0;
      have_high_new[NEXT]   = '0;
      lane_select_new[NEXT] = pick_lanes;
    end else begin
      info_new[NEXT]        = info_seen[NEXT];
      have_low_new[NEXT]    = held_low[NEXT];
      have_high_new[NEXT]   = held_high[NEXT];
      lane_select_new[NEXT] = lane_select[NEXT];
    end
  end

  // ==========================================================================
  // Offer update
  // ==========================================================================

  // A search result seen in the cycle after a take may have run before the
  // bank saw the take, and may name the slot just taken. It is ignored: the
  // take marks the port again, so a later result follows.
  // Both outcomes are formed ahead of the take, which waits for the send
  // decision and then only selects.
  offer_t [NUM_BANKS-1:0] offer_taken;
  offer_t [NUM_BANKS-1:0] offer_kept;
  offer_t [NUM_BANKS-1:0] offer_new;
  logic   [NUM_BANKS-1:0] took_now;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      offer_t current;
      offer_t event_offer;
      logic   result;
      current           = offer[b];
      event_offer       = current;
      event_offer.known = announcement[b];
      result            = found[b].valid && (found[b].port == 3'(PORT)) && !took_last[b];

      // every take starts a search, and a slot announced meanwhile is kept
      offer_taken[b]           = event_offer;
      offer_taken[b].valid     = 1'b0;
      offer_taken[b].search    = 1'b1;
      offer_taken[b].candidate = announced[b] && !pick_event;

      offer_kept[b] = current;
      if (result) begin
        offer_kept[b].search    = 1'b0;
        offer_kept[b].candidate = 1'b0;
        if (found[b].found) begin
          offer_kept[b].valid = 1'b1;
          offer_kept[b].known = result_slot[b];
        end else if (!current.valid && current.candidate) begin
          offer_kept[b].valid = 1'b1;
        end else if (!current.valid && announced[b]) begin
          offer_kept[b]        = event_offer;
          offer_kept[b].valid  = 1'b1;
          offer_kept[b].search = 1'b0;
        end
      end else if (announced[b] && !current.valid) begin
        if (!current.search || !older[b]) begin
          offer_kept[b]           = event_offer;
          offer_kept[b].valid     = 1'b1;
          offer_kept[b].candidate = 1'b0;
        end else if (!current.candidate) begin
          offer_kept[b]           = event_offer;
          offer_kept[b].candidate = 1'b1;
        end
      end

      took_now[b] = pick_used && pick_select[b];
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      offer_new[b] = took_now[b] ? offer_taken[b] : offer_kept[b];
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
  // the credits of this cycle and the next cover its two halves: the port
  // holds two credits, or one while a credit pulse returns in this cycle. The
  // halves then leave in this cycle and the next, so the entry is free two
  // cycles before the answer arrives.
  logic       head_row_held;
  logic       credit_two;
  logic       credit_one;
  logic [5:0] front_hold_window;
  logic [5:0] front_hold_beyond;
  logic [5:0] front_sent_window;
  logic [5:0] front_sent_beyond;
  logic [5:0] other_first;

  always_comb begin
    logic low_need;
    logic high_need;
    low_need      = front_gather ? !expected[0] : 1'b1;
    high_need     = front_gather && (!info_seen[FRONT].end_known || (info_seen[FRONT].end_flit != {head_row[3:0], 1'b0}));
    head_row_held = (!low_need || held_low[FRONT][head_index]) && (!high_need || held_high[FRONT][head_index])
                 && front_gather;
  end

  assign credit_two = credit_count >= CREDIT_BITS'(2);
  assign credit_one = credit_count == CREDIT_BITS'(1);

  assign front_hold_window = first_missing(info[FRONT].valid, front_gather, info_seen[FRONT].end_known,
                                           info_seen[FRONT].end_flit, held_low[FRONT], held_high[FRONT],
                                           waiting[FRONT], pipe, 1'(FRONT), head_row, expected, WINDOW);
  assign front_hold_beyond = first_missing(info[FRONT].valid, front_gather, info_seen[FRONT].end_known,
                                           info_seen[FRONT].end_flit, held_low[FRONT], held_high[FRONT],
                                           waiting[FRONT], pipe, 1'(FRONT), head_row, expected, WINDOW + 1);
  assign front_sent_window = first_missing(info[FRONT].valid, front_gather, info_seen[FRONT].end_known,
                                           info_seen[FRONT].end_flit, held_low[FRONT], held_high[FRONT],
                                           waiting[FRONT], pipe, 1'(FRONT), head_row, expected_next, WINDOW);
  assign front_sent_beyond = first_missing(info[FRONT].valid, front_gather, info_seen[FRONT].end_known,
                                           info_seen[FRONT].end_flit, held_low[FRONT], held_high[FRONT],
                                           waiting[FRONT], pipe, 1'(FRONT), head_row, expected_next, WINDOW + 1);
  assign other_first = first_missing(info[NEXT].valid, info[NEXT].gather, info_seen[NEXT].end_known,
                                     info_seen[NEXT].end_flit, held_low[NEXT], held_high[NEXT], waiting[NEXT], pipe,
                                     1'(NEXT), 5'd0, 5'd0, WINDOW);

  // The pull is chosen twice, without and with the row four beyond, and the
  // credits select between the two. The credit pulse comes from the port late
  // in the cycle, so that select is a module of its own, which synthesis
  // keeps after both choices.
  function automatic logic [6:0] pick_pull(input logic front_open, input logic sending, input logic [5:0] hold,
                                           input logic [5:0] sent, input logic [5:0] other_row);
    pick_pull = {1'b1, other_row};
    if (front_open) begin
      if (sending && sent[5]) begin
        pick_pull = {1'b0, sent};
      end else if (!sending && hold[5]) begin
        pick_pull = {1'b0, hold};
      end
    end
  endfunction

  logic       front_open;
  logic [6:0] pick_window;
  logic [6:0] pick_beyond;
  logic [5:0] choice;
  logic       other;

  assign front_open  = front_valid && !finish && !jump;
  assign pick_window = pick_pull(front_open, send, front_hold_window, front_sent_window, other_first);
  assign pick_beyond = pick_pull(front_open, send, head_row_held ? front_hold_beyond : front_hold_window,
                                 head_row_held ? front_sent_beyond : front_sent_window, other_first);

  ccr_egress_pull_choice u_pull_choice (
    .credit_two  (credit_two),
    .credit_one  (credit_one),
    .link_credit (link_credit),
    .pick_window (pick_window),
    .pick_beyond (pick_beyond),
    .choice      (choice),
    .other       (other)
  );

  pull_t   pull_new;
  pulled_t pulled_new;

  always_comb begin
    logic window;
    window         = other;
    pull_new.valid = choice[5];
    pull_new.bank  = info[window].bank;
    pull_new.slot  = info[window].slot;
    pull_new.flit  = choice[4:0];

    pulled_new.valid  = choice[5];
    pulled_new.window = window;
    pulled_new.flit   = choice[4:0];
    pulled_new.row    = row_of(info[window].gather, choice[4:0]);
  end

  // Pulls on their way. A window given a new slot forgets its old ones, and
  // the others follow their window's role across a swap.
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
      pipe_next[j].window = pipe_next[j].window ^ swap;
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
    logic                   window;
    logic [INDEX_BITS-1:0]  index;
    logic                   held;
    logic                   in_window;
    logic [1:0][WINDOW-1:0] waiting_kept;
    window = pipe[PULL_STAGES-1].window;
    index  = pipe[PULL_STAGES-1].row[INDEX_BITS-1:0];
    held   = (info[window].gather && pipe[PULL_STAGES-1].flit[0]) ? held_high[window][index] : held_low[window][index];
    in_window = 1'b0;
    for (int j = 0; j < WINDOW; j++) begin
      in_window = in_window | (pipe[PULL_STAGES-1].row == window_rows[window][j]);
    end
    waiting_kept = waiting & ~(fill_low | fill_high);
    for (int w = 0; w < 2; w++) begin
      if (window_loaded[w]) begin
        waiting_kept[w] = '0;
      end
    end
    if (pipe[PULL_STAGES-1].valid && !held && info[window].valid && in_window && !window_loaded[window]) begin
      waiting_kept[window][index] = 1'b1;
    end
    waiting_new[FRONT] = swap ? waiting_kept[NEXT] : waiting_kept[FRONT];
    waiting_new[NEXT]  = swap ? waiting_kept[FRONT] : waiting_kept[NEXT];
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
      front_set    <= 1'b0;
      expected     <= 5'd0;
      front_rows   <= {5'd3, 5'd2, 5'd1, 5'd0};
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
      front_set    <= front_set ^ swap;
      expected     <= expected_new;
      front_rows   <= front_rows_new;
      offer        <= offer_new;
      took_last    <= took_now;
      pull         <= pull_new;
      take.valid   <= pick_used;
      take.bank    <= pick_bank;
      take.slot    <= pick.slot;
      done.valid   <= finish;
      done.bank    <= info[FRONT].bank;
      done.slot    <= info[FRONT].slot;

      waiting      <= waiting_new;
      pipe         <= pipe_next;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      fill_front_set <= 1'b0;
    end else begin
      fill_front_set <= fill_front_set ^ swap;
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
  assign side_fields = {head_op, info_seen[FRONT].group, info_seen[FRONT].rank, info_seen[FRONT].chunk, head_last};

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

  assign lane_fail = (lane_parity(window_lane[FRONT][0]) != window_lane[FRONT][0].parity)
                  || (lane_parity(window_lane[FRONT][1]) != window_lane[FRONT][1].parity);

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      error <= 1'b0;
    end else begin
      error <= info[FRONT].valid && lane_fail;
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
