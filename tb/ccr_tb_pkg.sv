// ============================================================================
// ccr_tb_pkg.sv : testbench flit helpers and BF16 reduce reference
// ============================================================================

package ccr_tb_pkg;

  // ---------------------------------------------------------------- sizes
  // BANKS and EG_CREDITS are the design's defaults unless TB_NUM_BANKS or
  // TB_EG_CREDITS is defined, and the bench then passes both to the design.
  localparam int LINKS       = 8;
`ifdef TB_NUM_BANKS
  localparam int BANKS       = `TB_NUM_BANKS;
`else
  localparam int BANKS       = 4;
`endif
  localparam int IG_CREDITS  = 8;
`ifdef TB_EG_CREDITS
  localparam int EG_CREDITS  = `TB_EG_CREDITS;
`else
  localparam int EG_CREDITS  = 12;
`endif
  localparam int MAX_ROWS    = 16;
  localparam int GATHER_PORT_BOUND = 9;
  localparam int REDUCE_PORT_BOUND = 12;

  // A port's wait for its next shard flit, beyond the cycle after the flit
  // before. Counted in edges from the partner's sample of the flit before:
  // the pick that first refuses the next row ends at most one edge later, a
  // repeat in the waiting class comes at most six edges after the refusal,
  // and a picked row reaches the partner three edges after its pick.
  localparam int PULL_FIRST_PICK = 1;
  localparam int PULL_REPEAT     = 6;
  localparam int PULL_TO_PARTNER = 3;

  // With every row written and no reduce read, up to seven other waiting
  // ports are served before it, one at each of its repeats, which come every
  // other cycle.
  localparam int PULL_WAIT_BOUND = PULL_FIRST_PICK + PULL_REPEAT + 2 * (LINKS - 1) + PULL_TO_PARTNER - 1;

  // The only port pulling in a bank with one reduce stream: the stream's
  // reads take at most every other repeat.
  localparam int PULL_REDUCE_WAIT_BOUND = PULL_FIRST_PICK + PULL_REPEAT + PULL_TO_PARTNER - 1;

  // A flit sampled right behind its link's table write, with the port free,
  // reaches its bank this many cycles late, and the flits behind it keep
  // that delay while the link sends at its port's rate.
  localparam int WRITE_BEHIND_DELAY = 3;

  // goals of the throughput, in percent of bank and egress link cycles
  localparam int REDUCE_BANK_GOAL = 98;
  localparam int GATHER_LINK_GOAL = 98;

  // ---------------------------------------------------------------- egress credit loop
  // A partner of the loop table takes each flit at once, and the block samples
  // its credit pulse this many edges after the edge that loads the flit into
  // the output register. +credit_edge=N moves it.
  localparam int LOOP_CREDIT_EDGE = 7;

  // ---------------------------------------------------------------- scan shift
  // Each round queues traffic, raises scan_en 2 to SHIFT_LATEST_START edges
  // later for SHIFT_MIN_EDGES to SHIFT_MAX_EDGES edges, and pulls rst_n low
  // 0 to SHIFT_RESET_GAP edges after scan_en falls.
  localparam int SHIFT_ROUNDS       = 12;
  localparam int SHIFT_LATEST_START = 30;
  localparam int SHIFT_MIN_EDGES    = 20;
  localparam int SHIFT_MAX_EDGES    = 300;
  localparam int SHIFT_RESET_GAP    = 3;

  // ---------------------------------------------------------------- reset
  // Edges from one that samples rst_n low to the one at which the units load
  // their reset values (mgmt_idle one edge sooner), and the shortest legal
  // rst_n pulse in edges.
  localparam int RESET_DELAY       = 2;
  localparam int IDLE_RESET_DELAY  = 1;
  localparam int RESET_MIN_PULSE   = 8;

  // Credits that the block returns after its reset. Counted from the last edge
  // that samples rst_n low, the partner samples the first of them at
  // RESET_CREDIT_EDGE and mgmt_idle high at RESET_IDLE_EDGE when no flit came.
  localparam int RESET_CREDITS     = IG_CREDITS;
  localparam int RESET_CREDIT_EDGE = RESET_DELAY + 2;
  localparam int RESET_IDLE_EDGE   = RESET_CREDIT_EDGE + RESET_CREDITS + 1;

  // The earliest egress flit after reset: a one-flit shard behind the write
  // of its group that goes with the first credit, sampled downstream this many
  // edges after the first edge that samples rst_n high.
  localparam int RESET_FIRST_EGRESS = 14;

  // ---------------------------------------------------------------- group table
  // A table write sampled at edge w is taken by the shared port at w + 2 at the
  // earliest, and one taken at a is applied or dropped at a + 2. The port takes
  // a write at most every third edge, round-robin from the link after the last
  // one taken.
  localparam int TABLE_TAKE_EDGES  = 2;
  localparam int TABLE_CHECK_EDGES = 2;
  localparam int TABLE_PORT_EDGES  = 3;

  // ---------------------------------------------------------------- sideband
  localparam logic [1:0] OP_REDUCE  = 2'd0;
  localparam logic [1:0] OP_SHARD   = 2'd1;
  localparam logic [1:0] OP_TRAILER = 2'd2;
  localparam logic [1:0] OP_TABLE   = 2'd3;

  function automatic logic [15:0] make_side(input logic [1:0] op, input int group, input int rank,
                                            input int chunk, input logic last);
    logic [15:0] side;
    side = {op, group[3:0], rank[2:0], chunk[4:0], last, 1'b0};
    side[0] = ^side[15:1];
    return side;
  endfunction

  function automatic logic [31:0] table_entry(input logic [7:0] mask, input logic gather,
                                              input int base, input int count);
    return {14'd0, count[4:0], base[3:0], gather, mask};
  endfunction

  function automatic int count_ones(input logic [7:0] value);
    int total;
    total = 0;
    for (int i = 0; i < 8; i++) total += int'(value[i]);
    return total;
  endfunction

  // ---------------------------------------------------------------- bench records
  typedef struct {
    logic [31:0] data;
    logic [15:0] side;
    longint      not_before;
    int          record;
    int          rank;
    int          row;
    bit          error;
    int          gap;
  } flit_t;

  // a chunk as seen on one egress link
  typedef struct {
    int          port;
    bit          gather;
    int          group;
    int          rank;
    int          chunk;
    int          rows;
    bit          with_last;
    logic [31:0] trailer;
    logic [31:0] data[16];
    longint      seen[16];
    bit          starved[16];
  } chunk_t;

  typedef struct {
    int group;
    int chunk;
    int length;
    bit gather;
  } item_t;

  typedef struct {
    int          count;
    logic [15:0] terms[8];
    logic [15:0] result;
    bit          known;
  } vector_t;

  // ---------------------------------------------------------------- exact arithmetic
  // Every finite operand is held as a magnitude in units of 2**-149, which covers the
  // whole FP32 and BF16 range without loss, so a sum is exact before its one rounding.
  localparam int FIXED_BITS = 300;
  typedef logic [FIXED_BITS-1:0] fixed_t;

  typedef struct packed {
    logic   nan;
    logic   inf;
    logic   zero;
    logic   sign;
    fixed_t magnitude;
  } value_t;

  function automatic value_t from_bf16(input logic [15:0] x);
    value_t v;
    v = '0;
    v.sign = x[15];
    if (x[14:7] == 8'd0) v.zero = 1'b1;
    else if (x[14:7] == 8'hFF) begin
      if (x[6:0] == 7'd0) v.inf = 1'b1;
      else v.nan = 1'b1;
    end else begin
      v.magnitude = fixed_t'({1'b1, x[6:0]}) << (int'(x[14:7]) + 15);
    end
    return v;
  endfunction

  function automatic value_t from_fp32(input logic [31:0] x);
    value_t v;
    v = '0;
    v.sign = x[31];
    if (x[30:23] == 8'd0) v.zero = 1'b1;
    else if (x[30:23] == 8'hFF) begin
      if (x[22:0] == 23'd0) v.inf = 1'b1;
      else v.nan = 1'b1;
    end else begin
      v.magnitude = fixed_t'({1'b1, x[22:0]}) << (int'(x[30:23]) - 1);
    end
    return v;
  endfunction

  function automatic value_t add_exact(input value_t a, input value_t b);
    value_t v;
    v = '0;
    if (a.nan || b.nan) v.nan = 1'b1;
    else if (a.inf && b.inf) begin
      if (a.sign == b.sign) begin
        v.inf  = 1'b1;
        v.sign = a.sign;
      end else v.nan = 1'b1;
    end
    else if (a.inf) v = a;
    else if (b.inf) v = b;
    else if (a.zero && b.zero) begin
      v.zero = 1'b1;
      v.sign = a.sign & b.sign;
    end
    else if (a.zero) v = b;
    else if (b.zero) v = a;
    else if (a.sign == b.sign) begin
      v.sign      = a.sign;
      v.magnitude = a.magnitude + b.magnitude;
    end
    else if (a.magnitude > b.magnitude) begin
      v.sign      = a.sign;
      v.magnitude = a.magnitude - b.magnitude;
    end
    else if (b.magnitude > a.magnitude) begin
      v.sign      = b.sign;
      v.magnitude = b.magnitude - a.magnitude;
    end
    else v.zero = 1'b1;
    return v;
  endfunction

  // Round once to nearest even with an unbounded exponent, then overflow to infinity
  // and flush results below the smallest normal to zero with the sum's sign.
  function automatic logic [31:0] round_value(input value_t v, input logic to_bf16);
    int     precision;
    int     top;
    int     shift;
    int     exponent;
    fixed_t kept;
    fixed_t rest;
    fixed_t half;
    logic   up;
    logic [31:0] encoded;

    precision = to_bf16 ? 8 : 24;
    if (v.nan) return to_bf16 ? 32'h0000_7FC0 : 32'h7FC0_0000;
    if (v.inf) return to_bf16 ? {16'd0, v.sign, 15'h7F80} : {v.sign, 31'h7F80_0000};
    if (v.zero) return to_bf16 ? {16'd0, v.sign, 15'd0} : {v.sign, 31'd0};

    top = 0;
    for (int i = FIXED_BITS - 1; i >= 0; i--) begin
      if (v.magnitude[i]) begin
        top = i;
        break;
      end
    end

    exponent = top - 149;
    if (top + 1 > precision) begin
      shift = top + 1 - precision;
      kept  = v.magnitude >> shift;
      rest  = v.magnitude & ((fixed_t'(1) << shift) - 1);
      half  = fixed_t'(1) << (shift - 1);
      up    = (rest > half) || ((rest == half) && kept[0]);
      if (up) kept = kept + 1;
      if (kept[precision]) begin
        kept     = kept >> 1;
        exponent = exponent + 1;
      end
    end else begin
      kept = v.magnitude << (precision - 1 - top);
    end

    exponent = exponent + 127;
    if (exponent >= 255) return to_bf16 ? {16'd0, v.sign, 15'h7F80} : {v.sign, 31'h7F80_0000};
    if (exponent <= 0) return to_bf16 ? {16'd0, v.sign, 15'd0} : {v.sign, 31'd0};
    if (to_bf16) encoded = {16'd0, v.sign, exponent[7:0], kept[6:0]};
    else encoded = {v.sign, exponent[7:0], kept[22:0]};
    return encoded;
  endfunction

  // ---------------------------------------------------------------- reduce chain
  // Contributions in acceptance order: the first is widened to FP32, middle ones are
  // added and rounded to FP32, the final one is added and rounded once to BF16.
  function automatic logic [15:0] reduce_chain(input logic [15:0] terms[8], input int count);
    logic [31:0] partial;
    logic [31:0] result;
    if (count == 1) begin
      result = round_value(from_bf16(terms[0]), 1'b1);
      return result[15:0];
    end
    partial = round_value(from_bf16(terms[0]), 1'b0);
    for (int k = 1; k < count - 1; k++) begin
      partial = round_value(add_exact(from_fp32(partial), from_bf16(terms[k])), 1'b0);
    end
    result = round_value(add_exact(from_fp32(partial), from_bf16(terms[count-1])), 1'b1);
    return result[15:0];
  endfunction

  // ---------------------------------------------------------------- expected traffic
  // One record per shard (all its targets) or per reduce chunk instance (its destination).
  class Record;
    int          id;
    bit          gather;
    int          group;
    int          chunk;
    int          source;
    int          dest;
    logic [7:0]  mask;
    logic [7:0]  pending;
    logic [7:0]  contributed;
    int          length;
    int          batch;
    int          version;
    bit          measure;
    bit          measure_wait;
    bit          order_fixed;
    int          order_expected[8];
    logic [31:0] rows[8][16];
    longint      sampled[8][16];
    longint      seen_by[8][16];
    bit          starved_by[8][16];
    bit          started;
    bit          listed;
    bit          truncated;
    bit          vector_known[16][2];
    logic [15:0] vector_result[16][2];
    int          bound;
    logic [63:0] worst_allowed;
    int          worst_seen;
    string       label;

    function new(input int record_id);
      id           = record_id;
      gather       = 0;
      group        = 0;
      chunk        = 0;
      source       = 0;
      dest         = 0;
      mask         = '0;
      pending      = '0;
      contributed  = '0;
      length       = 0;
      batch        = 0;
      version      = 0;
      measure      = 0;
      measure_wait = 0;
      order_fixed  = 0;
      started      = 0;
      listed       = 0;
      truncated    = 0;
      bound        = 0;
      worst_allowed = '0;
      worst_seen   = 0;
      label        = "";
      for (int r = 0; r < 8; r++) begin
        order_expected[r] = 0;
        for (int i = 0; i < 16; i++) begin
          rows[r][i]    = '0;
          sampled[r][i] = -1;
          seen_by[r][i] = -1;
          starved_by[r][i] = 0;
        end
      end
      for (int i = 0; i < 16; i++) begin
        for (int j = 0; j < 2; j++) begin
          vector_known[i][j]  = 0;
          vector_result[i][j] = '0;
        end
      end
    endfunction
  endclass

  // ---------------------------------------------------------------- data
  localparam int DATA_NORMAL = 0;
  localparam int DATA_CLOSE  = 1;
  localparam int DATA_WIDE   = 2;
  localparam int DATA_ORDER  = 3;

  function automatic logic [15:0] random_value(input int style);
    logic       sign;
    logic [7:0] exponent;
    logic [6:0] mantissa;
    int         pick;
    sign     = 1'($urandom_range(1));
    mantissa = 7'($urandom);
    case (style)
      DATA_CLOSE: exponent = 8'($urandom_range(130, 124));

      // Half the values are plus or minus 2**25, so small values added while a
      // large partial stands are rounded away and the sum depends on the order.
      DATA_ORDER: begin
        if ($urandom_range(1)) begin
          exponent = 8'd152;
          mantissa = '0;
        end else exponent = 8'($urandom_range(130, 124));
      end
      DATA_WIDE: begin
        pick = $urandom_range(99);
        if (pick < 3) exponent = 8'hFF;
        else if (pick < 8) exponent = 8'h00;
        else if (pick < 20) exponent = 8'($urandom_range(12, 1));
        else if (pick < 32) exponent = 8'($urandom_range(254, 240));
        else exponent = 8'($urandom_range(150, 100));
        if (pick < 2) mantissa = '0;
      end
      default: exponent = 8'($urandom_range(136, 118));
    endcase
    return {sign, exponent, mantissa};
  endfunction

  // ---------------------------------------------------------------- traffic to send
  // The partners' queues, the expected traffic and the group-table model. These
  // methods call no other method: Verilator 5.046 drops an assignment that a
  // class method makes before calling another method inside a branch or loop.
  class Traffic;
    flit_t       tx_queue[LINKS][$];
    Record       records[$];
    Record       outstanding[$];
    Record       building[$];
    Record       last_record;
    logic [7:0]  model_mask[16];
    bit          model_gather[16];
    int          model_base[16];
    int          model_count[16];
    int          model_version[16];
    logic [31:0] payload[16];
    bit          measure_latency;
    bit          measure_wait;
    int          latency_bound;
    string       label;
    int          flit_gap;
    int          bench_errors;

    function new();
      for (int g = 0; g < 16; g++) begin
        model_mask[g]    = '0;
        model_gather[g]  = 0;
        model_base[g]    = 0;
        model_count[g]   = 0;
        model_version[g] = 0;
      end
      for (int i = 0; i < MAX_ROWS; i++) payload[i] = '0;
      last_record     = null;
      measure_latency = 0;
      measure_wait    = 0;
      latency_bound   = 0;
      label           = "";
      flit_gap        = 0;
      bench_errors    = 0;
    endfunction

    function void fill_payload(input int length, input int style);
      for (int i = 0; i < MAX_ROWS; i++) payload[i] = (i < length) ? {random_value(style), random_value(style)} : '0;
    endfunction

    function void send_raw(input int link, input logic [15:0] side, input logic [31:0] data, input longint at,
                           input bit error);
      flit_t f;
      f.data       = data;
      f.side       = side;
      f.not_before = at;
      f.record     = -1;
      f.rank       = 0;
      f.row        = 0;
      f.error      = error;
      f.gap        = 0;
      tx_queue[link].push_back(f);
    endfunction

    // A write expected to be dropped leaves the model alone. One expected to land
    // must keep the range rules against the model.
    function void table_write(input int link, input int group, input logic [7:0] mask, input bit gather,
                              input int base, input int count, input longint at, input bit dropped,
                              input bit bad_parity = 0);
      flit_t f;
      bit    fits;
      bit    same;
      f.data       = table_entry(mask, gather, base, count);
      f.side       = make_side(OP_TABLE, group, link, 0, 1'b1);
      f.side[0]    = f.side[0] ^ bad_parity;
      f.not_before = at;
      f.record     = -1;
      f.rank       = 0;
      f.row        = 0;
      f.error      = dropped;
      f.gap        = 0;
      tx_queue[link].push_back(f);

      fits = (mask == 0) || (count >= 1 && count <= 16 && base + count <= 16);
      for (int g = 0; g < 16; g++) begin
        if (mask != 0 && g != group && model_mask[g] != 0 && base < model_base[g] + model_count[g]
            && model_base[g] < base + count) fits = 0;
      end
      if (!dropped && !bad_parity && !fits) begin
        $display("BENCH FAIL bench: write of group %0d with base %0d count %0d is sent as valid but breaks a range rule",
                 group, base, count);
        bench_errors++;
      end
      // A write equal to the valid entry is a no-op, so chunks under way keep their record.
      same = (mask != 0) && (model_mask[group] == mask) && (model_gather[group] == gather)
             && (model_base[group] == base) && (model_count[group] == count);
      if (!dropped && !bad_parity && !same) begin
        model_mask[group]   = mask;
        model_gather[group] = gather;
        model_base[group]   = base;
        model_count[group]  = count;
        model_version[group]++;
      end
    endfunction

    function void send_shard(input int link, input int group, input int chunk, input int length,
                             input longint at = 0, input int batch = 0);
      Record r;
      r = new(records.size());
      r.gather  = 1;
      r.group   = group;
      r.chunk   = chunk;
      r.source  = link;
      r.dest    = -1;
      r.mask    = model_mask[group];
      r.pending = model_mask[group] & ~(8'd1 << link);
      r.length  = length;
      r.batch   = batch;
      r.measure = measure_latency;
      r.measure_wait = measure_wait;
      r.bound   = latency_bound;
      r.label   = label;
      records.push_back(r);
      if (r.pending != 0) begin
        outstanding.push_back(r);
        r.listed = 1;
      end
      last_record = r;
      for (int i = 0; i < length; i++) begin
        flit_t f;
        r.rows[link][i] = payload[i];
        f.data       = payload[i];
        f.side       = make_side(OP_SHARD, group, link, chunk, i == length - 1);
        f.not_before = (i == 0) ? at : 0;
        f.record     = r.id;
        f.rank       = link;
        f.row        = i;
        f.error      = 0;
        f.gap        = (i == 0) ? 0 : flit_gap;
        tx_queue[link].push_back(f);
      end
    endfunction

    // A contribution joins the oldest reduce record of its chunk that lacks this
    // rank, so a rank a collective ahead starts the next record.
    function void send_contribution(input int link, input int group, input int chunk, input int length,
                                    input longint at = 0, input int batch = 0);
      Record r;
      int    slot;
      r    = null;
      slot = -1;
      foreach (building[i]) begin
        if (building[i].group == group && building[i].chunk == chunk && building[i].version == model_version[group]
            && !building[i].contributed[link]) begin
          r    = building[i];
          slot = i;
          break;
        end
      end
      if (r == null) begin
        r = new(records.size());
        r.gather  = 0;
        r.group   = group;
        r.chunk   = chunk;
        r.dest    = chunk / 4;
        r.mask    = model_mask[group];
        r.pending = 8'd1 << (chunk / 4);
        r.length  = length;
        r.batch   = batch;
        r.version = model_version[group];
        r.listed  = 1;
        records.push_back(r);
        outstanding.push_back(r);
        building.push_back(r);
        slot = building.size() - 1;
      end
      if (r.length != length || !r.mask[link]) begin
        $display("BENCH FAIL bench: contribution of link %0d to group %0d chunk %0d does not fit its record",
                 link, group, chunk);
        bench_errors++;
      end
      r.contributed[link] = 1'b1;
      r.measure           = r.measure | measure_latency;
      if (latency_bound != 0) r.bound = latency_bound;
      if (label != "") r.label = label;
      if (r.contributed == r.mask) building.delete(slot);
      last_record = r;
      for (int i = 0; i < length; i++) begin
        flit_t f;
        r.rows[link][i] = payload[i];
        f.data       = payload[i];
        f.side       = make_side(OP_REDUCE, group, link, chunk, i == length - 1);
        f.not_before = (i == 0) ? at : 0;
        f.record     = r.id;
        f.rank       = link;
        f.row        = i;
        f.error      = 0;
        f.gap        = (i == 0) ? 0 : flit_gap;
        tx_queue[link].push_back(f);
      end
    endfunction
  endclass

endpackage
