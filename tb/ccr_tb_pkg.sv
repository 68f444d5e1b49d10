// ============================================================================
// ccr_tb_pkg.sv : testbench flit helpers and BF16 reduce reference
// ============================================================================

package ccr_tb_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int LINKS       = 8;
  localparam int BANKS       = 4;
  localparam int IG_CREDITS  = 8;
  localparam int EG_CREDITS  = 12;
  localparam int MAX_ROWS    = 16;
  localparam int GATHER_PORT_BOUND = 9;
  localparam int REDUCE_PORT_BOUND = 12;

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
    bit          order_fixed;
    int          order_expected[8];
    logic [31:0] rows[8][16];
    longint      sampled[8][16];
    bit          started;
    bit          listed;
    bit          truncated;
    bit          vector_known[16][2];
    logic [15:0] vector_result[16][2];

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
      order_fixed  = 0;
      started      = 0;
      listed       = 0;
      truncated    = 0;
      for (int r = 0; r < 8; r++) begin
        order_expected[r] = 0;
        for (int i = 0; i < 16; i++) begin
          rows[r][i]    = '0;
          sampled[r][i] = -1;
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

endpackage
