// ============================================================================
// ccr_pkg.sv : shared sizes, flit fields and unit interfaces
// ============================================================================

package ccr_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int NUM_LINKS     = 8;
  localparam int NUM_GROUPS    = 16;
  localparam int NUM_SLOTS     = 16;
  localparam int ROWS_PER_SLOT = 16;
  localparam int IG_DEPTH      = 8;
  localparam int NUM_CHAINS    = 16;

  // ---------------------------------------------------------------- sideband op codes
  localparam logic [1:0] OP_REDUCE  = 2'd0;
  localparam logic [1:0] OP_SHARD   = 2'd1;
  localparam logic [1:0] OP_TRAILER = 2'd2;
  localparam logic [1:0] OP_TABLE   = 2'd3;
  localparam logic [1:0] OP_END     = 2'd3;   // lane tag only: no row beyond the end

  localparam int TRAILER_ROW = 16;

  // ---------------------------------------------------------------- group table entry
  typedef struct packed {
    logic [7:0] mask;
    logic       gather;
    logic [3:0] base;
    logic [4:0] count;
  } group_entry_t;

  typedef struct packed {
    logic         valid;
    logic [3:0]   group;
    group_entry_t entry;
  } table_write_t;

  // ---------------------------------------------------------------- ingress buffer entry and bank request
  typedef struct packed {
    logic [15:0] side;
    logic [31:0] data;
    logic [2:0]  bank;
    logic [3:0]  slot;
    logic [3:0]  index;
    logic        gather;
    logic        first;
    logic        last;
    logic        close;
    logic [7:0]  mask;
    logic        parity;
  } request_t;

  // ---------------------------------------------------------------- bank to egress lane
  typedef struct packed {
    logic        valid;
    logic [3:0]  slot;
    logic [4:0]  row;
    logic [1:0]  op;
    logic        low;
    logic        high;
    logic        last;
    logic [63:0] data;
    logic        parity;
  } lane_t;

  typedef struct packed {
    logic        valid;
    logic [3:0]  slot;
    logic [4:0]  row;
    logic [1:0]  op;
    logic        low;
    logic        high;
    logic        last;
    logic        parity;
  } lane_tag_t;

  // ---------------------------------------------------------------- readiness order
  localparam int STAMP_BITS = 10;

  typedef struct packed {
    logic                  valid;
    logic [3:0]            slot;
    logic                  gather;
    logic [STAMP_BITS-1:0] stamp;
    logic [3:0]            group;
    logic [2:0]            rank;
    logic [4:0]            chunk;
    logic [7:0]            want;
    logic [7:0]            older;
    logic [7:0]            older_two;
  } ready_t;

  typedef struct packed {
    logic                  valid;
    logic [2:0]            port;
    logic                  found;
    logic [3:0]            slot;
    logic                  gather;
    logic [STAMP_BITS-1:0] stamp;
    logic [3:0]            group;
    logic [2:0]            rank;
    logic [4:0]            chunk;
  } found_t;

  // ---------------------------------------------------------------- egress to bank
  typedef struct packed {
    logic       valid;
    logic [2:0] bank;
    logic [3:0] slot;
    logic [4:0] flit;
  } pull_t;

  typedef struct packed {
    logic       valid;
    logic [2:0] bank;
    logic [3:0] slot;
  } done_t;

  // ---------------------------------------------------------------- parity helpers
  function automatic logic derived_parity(input request_t request);
    derived_parity = ^{request.bank, request.slot, request.index, request.gather,
                       request.first, request.last, request.close, request.mask};
  endfunction

  function automatic logic lane_parity(input lane_t lane);
    lane_parity = ^{lane.valid, lane.slot, lane.row, lane.op, lane.low, lane.high, lane.last};
  endfunction

endpackage
