// ============================================================================
// ccr_tb.sv : self-checking top-level testbench of ccr
// ============================================================================

`timescale 1ns/1ps

module ccr_tb;
  import ccr_tb_pkg::*;

  // ---------------------------------------------------------------- ports
  real          period_ns;
  logic         core_clk;
  logic         rst_n;
  logic [7:0]   ig_valid;
  logic [255:0] ig_data;
  logic [127:0] ig_side;
  logic [7:0]   ig_credit;
  logic [7:0]   eg_valid;
  logic [255:0] eg_data;
  logic [127:0] eg_side;
  logic [7:0]   eg_credit;
  logic         mgmt_error;
  logic         mgmt_idle;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // The sign-off bench defines neither value, so the design keeps its own
  // defaults there.
`ifdef TB_NUM_BANKS
  `define TB_OVERRIDE
`endif
`ifdef TB_EG_CREDITS
  `define TB_OVERRIDE
`endif

`ifdef TB_OVERRIDE
  ccr #(
    .NUM_BANKS  (BANKS),
    .EG_CREDITS (EG_CREDITS)
  ) dut (
`else
  ccr dut (
`endif
    .ig_valid   (ig_valid),
    .ig_data    (ig_data),
    .ig_side    (ig_side),
    .ig_credit  (ig_credit),
    .eg_valid   (eg_valid),
    .eg_data    (eg_data),
    .eg_side    (eg_side),
    .eg_credit  (eg_credit),
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .mgmt_error (mgmt_error),
    .mgmt_idle  (mgmt_idle),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string  test_name;
  bit     trace;
  int     failures;
  longint cycle;
  longint cycle_limit;
  longint last_activity;

  // reset control: bit k of pin_low_recent is rst_n as sampled k edges ago
  int          reset_request;
  bit          reset_driven;
  bit          reset_acted;
  logic [31:0] pin_low_recent;
  longint      pin_release_edge;
  longint      release_edge;
  int          flits_since_release;
  bit          reset_output_failed;
  bit          error_held;
  bit          reset_idle_failed;
  longint      pin_low_edge;

  // upstream link partners
  int     tx_credits[LINKS];
  int     tx_throttle[LINKS];
  longint tx_sent_total[LINKS];
  longint tx_sent_lag[LINKS][3];
  longint tx_returned_total[LINKS];
  longint first_sent_edge[LINKS];
  longint first_egress_edge[LINKS];
  longint tx_last_edge[LINKS];

  // downstream link partners: bit k of ds_taken_recent is a flit taken k
  // edges ago
  int          ds_outstanding[LINKS];
  int          ds_mode[LINKS];
  int          ds_return_pct[LINKS];
  longint      ds_last_flit[LINKS];
  logic [31:0] ds_taken_recent[LINKS];
  int          loop_credit_edge;

  localparam int DS_PROMPT = 0;
  localparam int DS_RANDOM = 1;
  localparam int DS_HOLD   = 2;
  localparam int DS_LOOP   = 3;

  // scan shift: edges of scan_en still to drive, links held from shift until
  // the reset after it, and outputs ignored from the first edge that samples
  // scan_en high to the first that samples rst_n low
  int     shift_request;
  bit     shift_held;
  bit     shift_seen;

  // shared table-write port, stepped at every edge: the edge from which each
  // link's pending write can be taken, whether the check must drop it, writes
  // waiting for decode behind it, and the edge at which its last write leaves
  // the check
  longint write_ready[LINKS];
  bit     write_fails[LINKS];
  bit     write_behind[LINKS][$];
  longint write_done[LINKS];
  int     port_last;
  longint port_free;
  bit     port_exact;

  // expected traffic
  int     started_records;
  int     gather_latency_worst;
  int     reduce_latency_worst;
  int     gather_measured;
  int     reduce_measured;
  int     pull_wait_worst;
  int     pull_wait_measured;
  longint results_checked;
  longint shards_checked;

  // egress monitors
  bit          mon_open[LINKS];
  logic [1:0]  mon_op[LINKS];
  int          mon_group[LINKS];
  int          mon_rank[LINKS];
  int          mon_chunk[LINKS];
  int          mon_rows[LINKS];
  bit          mon_last_seen[LINKS];
  bit          mon_trailer_due[LINKS];
  logic [31:0] mon_data[LINKS][16];
  longint      mon_time[LINKS][16];
  bit          mon_starved[LINKS][16];
  longint      credit_empty_edge[LINKS];
  int          mon_stall[LINKS];
  chunk_t      completed[$];

  // empty cycles between flits on links under watch, after a slot's last
  // flit and inside a slot, leaving out intervals in which the link had no
  // credit
  bit          gap_watch[LINKS];
  longint      gap_prev[LINKS];
  bit          gap_prev_end[LINKS];
  int          gap_between[LINKS];
  int          gap_inside[LINKS];
  int          gap_worst[LINKS];
  string       gap_where[LINKS];

  // records that each link must carry in this order
  int          expect_order[LINKS][$];

  // flits in and out during a directed case, printed at its first failure
  bit          case_logging;
  bit          case_dumped;
  string       case_name;
  string       case_log[$];

  // error and idle tracking
  bit     error_allowed;
  bit     error_seen;
  longint error_deadline;
  int     busy_run;

  // per-cycle history for the throughput figures
  int     accept_history[$];
  int     busy_history[$];

  // traffic and the start of the selected run
  Traffic traffic;
  bit     started;

  // Loop bounds held in variables keep Verilator from unrolling the heavy loops.
  int     link_count;
  int     row_limit;

  // the partners' outputs for the next edge
  logic         drive_reset_n;
  logic         drive_scan_en;
  logic [7:0]   drive_valid;
  logic [255:0] drive_data;
  logic [127:0] drive_side;
  logic [7:0]   drive_credit;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void finish_run();
    failures = failures + traffic.bench_errors;
    $display("BENCH SUMMARY test %s cycles %0d results %0d shards %0d failures %0d",
             test_name, cycle, results_checked, shards_checked, failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures in test %s", failures, test_name);
    $finish;
  endfunction

  function automatic void fail(input string text);
    failures++;
    $display("BENCH FAIL cycle %0d test %s: %s", cycle, test_name, text);
    if (case_logging && !case_dumped) begin
      case_dumped = 1;
      $display("  case %s, flits at the pins (edge, link, sideband, data):", case_name);
      foreach (case_log[i]) $display("    %s", case_log[i]);
    end
    if (failures >= 12) finish_run();
  endfunction

  function automatic void log_flit(input string text);
    if (!case_logging) return;
    case_log.push_back(text);
    if (case_log.size() > 600) void'(case_log.pop_front());
  endfunction

  function automatic void start_case(input string name);
    case_log.delete();
    case_name    = name;
    case_logging = 1;
    case_dumped  = 0;
    traffic.label = name;
  endfunction

  function automatic void end_case();
    case_logging  = 0;
    traffic.label = "";
  endfunction

  // sampling and arrival edges of each row, as rank/sampled/seen
  function automatic string row_edges(input Record r, input int rank, input chunk_t c);
    string text;
    text = "";
    for (int i = 0; i < c.rows && i < r.length; i++) begin
      text = {text, $sformatf(" %0d:%0d/%0d", i, r.sampled[rank][i], c.seen[i])};
    end
    return text;
  endfunction

  // The worst row against the record's bound and the figures the
  // specification gives for its case.
  function automatic void check_latency(input Record r, input int rank, input chunk_t c, input string kind);
    int worst;
    worst = 0;
    for (int i = 0; i < c.rows && i < r.length; i++) begin
      int latency;
      latency = int'(c.seen[i] - r.sampled[rank][i]);
      if (latency > worst) worst = latency;
    end
    if (worst > r.worst_seen) r.worst_seen = worst;
    if (r.bound > 0 && worst > r.bound) begin
      fail($sformatf("link %0d: %s %s: a row took %0d cycles, above %0d (row:sampled/seen%s)", c.port, r.label,
                     kind, worst, r.bound, row_edges(r, rank, c)));
    end
    if (r.worst_allowed != 0 && (worst > 63 || !r.worst_allowed[worst])) begin
      fail($sformatf("link %0d: %s %s: worst row %0d cycles, where the specification gives %0b (bit per cycle) (row:sampled/seen%s)",
                     c.port, r.label, kind, worst, r.worst_allowed, row_edges(r, rank, c)));
    end
  endfunction

  function automatic void check_order(input int port, input Record r);
    int at;
    at = -1;
    foreach (expect_order[port][i]) if (expect_order[port][i] == r.id) at = i;
    if (at < 0) return;
    if (at != 0) begin
      fail($sformatf("link %0d: %s: %s came %0d places early in the order of readiness", port, r.label, describe(r), at));
    end
    expect_order[port].delete(at);
  endfunction

  function automatic string describe(input Record r);
    return $sformatf("%s group %0d chunk %0d %s %0d pending %02h contributed %02h length %0d started %0d",
                     r.gather ? "shard" : "reduce", r.group, r.chunk, r.gather ? "source" : "dest",
                     r.gather ? r.source : r.dest, r.pending, r.contributed, r.length, r.started);
  endfunction

  function automatic void report_outstanding();
    int shown;
    shown = 0;
    foreach (traffic.outstanding[i]) begin
      if (shown < 8) $display("  traffic.outstanding: %s", describe(traffic.outstanding[i]));
      shown++;
    end
    if (shown > 8) $display("  ... %0d traffic.outstanding in all", shown);
    for (int p = 0; p < link_count; p++) begin
      if (traffic.tx_queue[p].size() != 0 || tx_credits[p] != IG_CREDITS || ds_outstanding[p] != 0) begin
        $display("  link %0d: queued %0d credits %0d downstream holds %0d", p, traffic.tx_queue[p].size(),
                 tx_credits[p], ds_outstanding[p]);
      end
    end
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  function automatic void retire(input Record r);
    foreach (traffic.outstanding[i]) begin
      if (traffic.outstanding[i] == r) begin
        traffic.outstanding.delete(i);
        break;
      end
    end
    if (r.started) started_records--;
    r.listed = 0;
  endfunction

  function automatic Record find_shard(input int port, input int group, input int chunk, input int source);
    foreach (traffic.outstanding[i]) begin
      Record r;
      r = traffic.outstanding[i];
      if (r.gather && r.group == group && r.chunk == chunk && r.source == source && r.pending[port]) return r;
    end
    return null;
  endfunction

  function automatic Record find_result(input int port, input int group, input int chunk);
    foreach (traffic.outstanding[i]) begin
      Record r;
      r = traffic.outstanding[i];
      if (!r.gather && r.group == group && r.chunk == chunk && r.dest == port && r.pending[port]) return r;
    end
    return null;
  endfunction

  function automatic void finish_shard(input chunk_t c);
    Record r;
    int    latency;
    r = find_shard(c.port, c.group, c.chunk, c.rank);
    if (r == null) begin
      fail($sformatf("link %0d: unexpected shard group %0d chunk %0d source %0d, %0d rows", c.port,
                     c.group, c.chunk, c.rank, c.rows));
      return;
    end
    if (!c.with_last && !r.truncated) begin
      fail($sformatf("link %0d: shard ended without last: %s", c.port, describe(r)));
    end
    if (c.rows != r.length) begin
      fail($sformatf("link %0d: shard of %0d rows, expected %0d: %s", c.port, c.rows, r.length,
                     describe(r)));
    end
    for (int i = 0; i < c.rows && i < r.length; i++) begin
      if (c.data[i] !== r.rows[r.source][i]) begin
        fail($sformatf("link %0d: shard row %0d expected %08h seen %08h: %s", c.port, i,
                       r.rows[r.source][i], c.data[i], describe(r)));
        break;
      end
      if (r.sampled[r.source][i] < 0 || c.seen[i] <= r.sampled[r.source][i]) begin
        fail($sformatf("link %0d: shard row %0d left before it was sent: %s", c.port, i, describe(r)));
        break;
      end
      latency = int'(c.seen[i] - r.sampled[r.source][i]);
      if (r.measure) begin
        gather_measured++;
        if (latency > gather_latency_worst) gather_latency_worst = latency;
      end
    end
    for (int i = 0; i < c.rows && i < r.length; i++) begin
      r.seen_by[c.port][i]    = c.seen[i];
      r.starved_by[c.port][i] = c.starved[i];
    end
    check_latency(r, r.source, c, "shard");
    check_order(c.port, r);
    shards_checked++;
    if (trace) begin
      $display("TRACE %0d link %0d shard group %0d chunk %0d source %0d rows %0d first row sent %0d seen %0d last row sent %0d seen %0d",
               cycle, c.port, r.group, r.chunk, r.source, c.rows, r.sampled[r.source][0], c.seen[0],
               r.sampled[r.source][c.rows-1], c.seen[c.rows-1]);
    end
    r.pending[c.port] = 1'b0;
    if (r.pending == 0) begin
      if (r.measure_wait && !r.truncated) measure_pull_wait(r);
      retire(r);
    end
  endfunction

  // Each target's wait for each flit after the first, beyond the cycle after
  // its own flit before, in cycles in which it held a credit.
  function automatic void measure_pull_wait(input Record r);
    logic [7:0] targets;
    targets = r.mask & ~(8'd1 << r.source);
    for (int q = 0; q < link_count; q++) begin
      if (!targets[q]) continue;
      for (int i = 1; i < r.length; i++) begin
        int wait_cycles;
        if (r.starved_by[q][i]) continue;
        wait_cycles = int'(r.seen_by[q][i] - r.seen_by[q][i-1] - 1);
        pull_wait_measured++;
        if (wait_cycles > pull_wait_worst) pull_wait_worst = wait_cycles;
      end
    end
  endfunction

  function automatic void finish_result(input chunk_t c);
    Record       r;
    int          count;
    int          order[8];
    logic [7:0]  seen;
    logic [15:0] terms[8];
    logic [15:0] expected;
    logic [15:0] value;
    int          final_rank;
    int          latency;
    bit          bad;

    r = find_result(c.port, c.group, c.chunk);
    if (r == null) begin
      fail($sformatf("link %0d: unexpected result group %0d chunk %0d, %0d rows", c.port, c.group,
                     c.chunk, c.rows));
      return;
    end
    if (!c.with_last && !r.truncated) begin
      fail($sformatf("link %0d: result chunk ended without last: %s", c.port, describe(r)));
    end
    if (r.contributed != r.mask) begin
      fail($sformatf("link %0d: result before every contribution was sent: %s", c.port, describe(r)));
      r.pending[c.port] = 1'b0;
      retire(r);
      return;
    end

    // trailer
    count = int'(c.trailer[27:24]);
    seen  = '0;
    bad   = 0;
    if (c.trailer[31:28] != 4'd0) bad = 1;
    if (count != count_ones(r.mask)) bad = 1;
    for (int k = 0; k < 8; k++) begin
      order[k] = int'(c.trailer[3*k +: 3]);
      if (k < count) begin
        if (!r.mask[order[k]] || seen[order[k]]) bad = 1;
        seen[order[k]] = 1'b1;
      end else if (order[k] != 0) bad = 1;
    end
    if (bad) begin
      fail($sformatf("link %0d: trailer %08h does not list the mask %02h once each: %s", c.port, c.trailer,
                     r.mask, describe(r)));
      r.pending[c.port] = 1'b0;
      retire(r);
      return;
    end
    if (r.order_fixed) begin
      for (int k = 0; k < count; k++) begin
        if (order[k] != r.order_expected[k]) begin
          fail($sformatf("link %0d: acceptance order %08h differs from the order the timing forces: %s",
                         c.port, c.trailer, describe(r)));
          break;
        end
      end
    end

    // rows
    if (c.rows != r.length) begin
      fail($sformatf("link %0d: result of %0d rows, expected %0d: %s", c.port, c.rows, r.length,
                     describe(r)));
    end
    final_rank = order[count-1];
    for (int i = 0; i < c.rows && i < r.length; i++) begin
      for (int j = 0; j < 2; j++) begin
        for (int k = 0; k < 8; k++) terms[k] = (k < count) ? r.rows[order[k]][i][16*j +: 16] : 16'd0;
        expected = reduce_chain(terms, count);
        value    = c.data[i][16*j +: 16];
        if (value !== expected) begin
          fail($sformatf("link %0d: result row %0d element %0d expected %04h seen %04h, order %08h: %s",
                         c.port, i, j, expected, value, c.trailer, describe(r)));
        end else if (r.vector_known[i][j] && value !== r.vector_result[i][j]) begin
          fail($sformatf("link %0d: result row %0d element %0d is %04h, the vector file gives %04h: %s",
                         c.port, i, j, value, r.vector_result[i][j], describe(r)));
        end
      end
      for (int k = 0; k < count; k++) begin
        if (r.sampled[order[k]][i] < 0 || c.seen[i] <= r.sampled[order[k]][i]) begin
          fail($sformatf("link %0d: result row %0d left before rank %0d's row was sent: %s", c.port, i,
                         order[k], describe(r)));
        end
      end
      latency = int'(c.seen[i] - r.sampled[final_rank][i]);
      if (r.measure) begin
        reduce_measured++;
        if (latency > reduce_latency_worst) reduce_latency_worst = latency;
      end
      r.seen_by[c.port][i] = c.seen[i];
    end
    check_latency(r, final_rank, c, "result");
    check_order(c.port, r);
    results_checked++;
    if (trace) begin
      $display("TRACE %0d link %0d result group %0d chunk %0d order %08h rows %0d final row 0 sent %0d seen %0d last row sent %0d seen %0d",
               cycle, c.port, r.group, r.chunk, c.trailer, c.rows, r.sampled[final_rank][0], c.seen[0],
               r.sampled[final_rank][c.rows-1], c.seen[c.rows-1]);
    end
    r.pending[c.port] = 1'b0;
    retire(r);
  endfunction

  // ==========================================================================
  // Egress monitor, one flit at a time per link
  // ==========================================================================

  // A shard ended by an error may leave without last. It is complete once it has
  // as many rows as its record expects.
  function automatic bit truncated_in_full(input int port);
    Record r;
    if (mon_op[port] != OP_SHARD) return 0;
    r = find_shard(port, mon_group[port], mon_chunk[port], mon_rank[port]);
    return r != null && r.truncated && r.length == mon_rows[port];
  endfunction

  // The finished chunk is checked after every link has been sampled, from a copy.
  function automatic void complete(input int port, input bit with_last, input logic [31:0] trailer);
    chunk_t c;
    c.port      = port;
    c.gather    = (mon_op[port] == OP_SHARD);
    c.group     = mon_group[port];
    c.rank      = mon_rank[port];
    c.chunk     = mon_chunk[port];
    c.rows      = mon_rows[port];
    c.with_last = with_last;
    c.trailer   = trailer;
    for (int i = 0; i < row_limit; i++) begin
      c.data[i]    = mon_data[port][i];
      c.seen[i]    = mon_time[port][i];
      c.starved[i] = mon_starved[port][i];
    end
    completed.push_back(c);
  endfunction

  function automatic void close_chunk(input int port, input bit with_last);
    mon_open[port] = 0;
    if (mon_op[port] == OP_SHARD) complete(port, with_last, '0);
    else begin
      mon_trailer_due[port] = 1;
      mon_last_seen[port]   = with_last;
    end
  endfunction

  function automatic void monitor_flit(input int port, input logic [31:0] data, input logic [15:0] side);
    logic [1:0] op;
    int         group;
    int         rank;
    int         chunk;
    logic       last;

    op    = side[15:14];
    group = int'(side[13:10]);
    rank  = int'(side[9:7]);
    chunk = int'(side[6:2]);
    last  = side[1];
    if (^side !== 1'b0) fail($sformatf("link %0d: egress sideband %04h fails parity", port, side));
    if (op == OP_TABLE) begin
      fail($sformatf("link %0d: op 3 on egress, sideband %04h", port, side));
      return;
    end

    // trailer after a result chunk
    if (mon_trailer_due[port]) begin
      mon_trailer_due[port] = 0;
      if (op == OP_TRAILER && group == mon_group[port] && rank == mon_rank[port] && chunk == mon_chunk[port]) begin
        if (!last) fail($sformatf("link %0d: trailer without last, sideband %04h", port, side));
        complete(port, mon_last_seen[port], data);
      end else begin
        fail($sformatf("link %0d: sideband %04h where the trailer of group %0d chunk %0d was due", port, side,
                       mon_group[port], mon_chunk[port]));
      end
      return;
    end

    // continuation of the open chunk
    if (mon_open[port]) begin
      if (op == mon_op[port] && group == mon_group[port] && rank == mon_rank[port] && chunk == mon_chunk[port]) begin
        if (mon_rows[port] >= MAX_ROWS) begin
          fail($sformatf("link %0d: seventeenth row in one chunk, sideband %04h", port, side));
          mon_open[port] = 0;
          return;
        end
        mon_data[port][mon_rows[port]]    = data;
        mon_time[port][mon_rows[port]]    = cycle;
        mon_starved[port][mon_rows[port]] = credit_empty_edge[port] >= mon_time[port][mon_rows[port] - 1];
        mon_rows[port]++;
        if (last) close_chunk(port, 1);
        else if (truncated_in_full(port)) close_chunk(port, 0);
        return;
      end
      if (mon_op[port] == OP_REDUCE && op == OP_TRAILER && group == mon_group[port] && rank == mon_rank[port]
          && chunk == mon_chunk[port]) begin
        mon_open[port] = 0;
        if (!last) fail($sformatf("link %0d: trailer without last, sideband %04h", port, side));
        complete(port, 0, data);
        return;
      end
      close_chunk(port, 0);
      if (mon_trailer_due[port]) begin
        fail($sformatf("link %0d: sideband %04h where the trailer of group %0d chunk %0d was due", port, side,
                       mon_group[port], mon_chunk[port]));
        mon_trailer_due[port] = 0;
        return;
      end
    end

    // first row of a chunk
    if (op == OP_TRAILER) begin
      fail($sformatf("link %0d: trailer with no result chunk before it, sideband %04h", port, side));
      return;
    end
    if (op == OP_REDUCE && rank != port) begin
      fail($sformatf("link %0d: result for rank %0d, sideband %04h", port, rank, side));
    end
    if (op == OP_SHARD && rank == port) begin
      fail($sformatf("link %0d: shard returned to its own source, sideband %04h", port, side));
    end
    mon_open[port]    = 1;
    mon_op[port]      = op;
    mon_group[port]   = group;
    mon_rank[port]    = rank;
    mon_chunk[port]   = chunk;
    mon_rows[port]    = 1;
    mon_data[port][0]    = data;
    mon_time[port][0]    = cycle;
    mon_starved[port][0] = 0;
    if (last) close_chunk(port, 1);
    else if (truncated_in_full(port)) close_chunk(port, 0);
  endfunction

  // ==========================================================================
  // Link partners, one step per rising edge
  // ==========================================================================

  function automatic void clear_expectations();
    traffic.outstanding.delete();
    for (int p = 0; p < link_count; p++) expect_order[p].delete();
    traffic.building.delete();
    started_records = 0;
    for (int p = 0; p < link_count; p++) traffic.tx_queue[p].delete();
    for (int g = 0; g < 16; g++) begin
      traffic.model_mask[g]  = '0;
      traffic.model_gather[g] = 0;
      traffic.model_base[g]  = 0;
      traffic.model_count[g] = 0;
      traffic.model_version[g]++;
    end
  endfunction

  function automatic void partner_reset();
    for (int p = 0; p < link_count; p++) begin
      tx_credits[p]        = IG_CREDITS - RESET_CREDITS;
      tx_sent_total[p]     = 0;
      tx_returned_total[p] = -RESET_CREDITS;
      first_sent_edge[p]   = -1;
      first_egress_edge[p] = -1;
      for (int k = 0; k < 3; k++) tx_sent_lag[p][k] = 0;
      ds_outstanding[p]    = 0;
      ds_taken_recent[p]   = '0;
      mon_open[p]          = 0;
      mon_trailer_due[p]   = 0;
    end
    error_allowed       = 0;
    error_seen          = 0;
    error_deadline      = 0;
    busy_run            = 0;
    flits_since_release = 0;
  endfunction

  function automatic void collect_credits();
    if ($isunknown(ig_credit)) begin
      fail($sformatf("ig_credit unknown: %b", ig_credit));
      return;
    end
    for (int p = 0; p < link_count; p++) begin
      if (ig_credit[p]) begin
        tx_credits[p]++;
        tx_returned_total[p]++;
        if (tx_credits[p] > IG_CREDITS) fail($sformatf("link %0d: more ingress credits returned than taken", p));
        if (tx_returned_total[p] > tx_sent_lag[p][2]) begin
          fail($sformatf("link %0d: credit returned before its flit was decoded", p));
        end
      end
    end
  endfunction

  function automatic void watch_gap(input int q, input logic [15:0] side);
    if (gap_watch[q] && gap_prev[q] >= 0 && credit_empty_edge[q] < gap_prev[q]) begin
      int empty;
      empty = int'(cycle - gap_prev[q] - 1);
      if (empty > gap_worst[q]) gap_worst[q] = empty;
      if (empty > 0) begin
        if (gap_prev_end[q]) gap_between[q] += empty;
        else gap_inside[q] += empty;
        gap_where[q] = {gap_where[q], $sformatf(" %0d..%0d", gap_prev[q], cycle)};
        if (gap_prev_end[q]) gap_where[q] = {gap_where[q], "(after a slot)"};
      end
    end
    gap_prev[q]     = cycle;
    gap_prev_end[q] = (side[15:14] == OP_TRAILER) || (side[15:14] == OP_SHARD && side[1]);
  endfunction

  function automatic void collect_egress();
    if ($isunknown(eg_valid)) begin
      fail($sformatf("eg_valid unknown: %b", eg_valid));
      return;
    end
    for (int q = 0; q < link_count; q++) begin
      ds_taken_recent[q] = {ds_taken_recent[q][30:0], eg_valid[q]};
      if (ds_outstanding[q] >= EG_CREDITS) credit_empty_edge[q] = cycle;
      if (eg_valid[q]) begin
        if (first_egress_edge[q] < 0) first_egress_edge[q] = cycle;
        ds_outstanding[q]++;
        ds_last_flit[q] = cycle;
        last_activity   = cycle;
        if (ds_outstanding[q] > EG_CREDITS) fail($sformatf("link %0d: egress flit sent without a credit", q));
        if ($isunknown({eg_data[32*q +: 32], eg_side[16*q +: 16]})) begin
          fail($sformatf("link %0d: egress flit with unknown bits, sideband %04h data %08h", q, eg_side[16*q +: 16],
                         eg_data[32*q +: 32]));
        end
        if (trace) $display("TRACE %0d out link %0d side %04h data %08h", cycle, q, eg_side[16*q +: 16], eg_data[32*q +: 32]);
        log_flit($sformatf("%0d out %0d %04h %08h", cycle, q, eg_side[16*q +: 16], eg_data[32*q +: 32]));
        watch_gap(q, eg_side[16*q +: 16]);
        monitor_flit(q, eg_data[32*q +: 32], eg_side[16*q +: 16]);
      end
    end
  endfunction

  function automatic void check_status();
    bit busy_known;
    if ($isunknown({mgmt_error, mgmt_idle})) begin
      fail($sformatf("mgmt_error %b mgmt_idle %b unknown", mgmt_error, mgmt_idle));
      return;
    end

    // sticky error
    if (mgmt_error) begin
      if (!error_allowed) begin
        fail("mgmt_error set with no error injected");
        error_allowed = 1;
      end
      error_seen     = 1;
      error_deadline = 0;
    end else begin
      if (error_seen) fail("mgmt_error fell without a reset");
      if (error_deadline != 0 && cycle >= error_deadline) begin
        fail("mgmt_error not set by the sixth edge after the failing flit");
        error_deadline = 0;
      end
    end

    // idle against what the partners know to be inside
    busy_known = (started_records != 0);
    for (int p = 0; p < link_count; p++) begin
      if (tx_credits[p] != IG_CREDITS || ds_outstanding[p] != 0) busy_known = 1;
    end
    busy_run = busy_known ? busy_run + 1 : 0;
    if (busy_run >= 5 && mgmt_idle) begin
      fail($sformatf("mgmt_idle high while flits, slots or credits are outstanding (%0d records started)",
                     started_records));
      report_outstanding();
    end
  endfunction

  function automatic void drive_ingress(input bit hold, input bit noise);
    for (int p = 0; p < link_count; p++) begin
      flit_t f;
      bit    send;
      send = 0;
      if (!hold && tx_credits[p] > 0 && traffic.tx_queue[p].size() != 0) begin
        if (traffic.tx_queue[p][0].not_before <= cycle + 1 && tx_last_edge[p] + traffic.tx_queue[p][0].gap <= cycle + 1) begin
          send = (tx_throttle[p] == 0) || ($urandom_range(99) >= tx_throttle[p]);
        end
      end
      if (send) begin
        f = traffic.tx_queue[p].pop_front();
        drive_valid[p]         = 1'b1;
        drive_data[32*p +: 32] = f.data;
        drive_side[16*p +: 16] = f.side;
        if (trace) $display("TRACE %0d in  link %0d side %04h data %08h", cycle + 1, p, f.side, f.data);
        log_flit($sformatf("%0d in  %0d %04h %08h", cycle + 1, p, f.side, f.data));
        tx_credits[p]--;
        tx_sent_total[p]++;
        tx_last_edge[p] = cycle + 1;
        if (first_sent_edge[p] < 0) first_sent_edge[p] = cycle + 1;
        flits_since_release++;
        last_activity = cycle;
        if (f.record >= 0) begin
          Record r;
          r = traffic.records[f.record];
          r.sampled[f.rank][f.row] = cycle + 1;
          if (!r.started) begin
            r.started = 1;
            if (r.listed) started_records++;
          end
        end
        if (f.side[15:14] == OP_TABLE && ^f.side == 1'b0) port_sample(p, f.error);
        else if (f.error) begin
          error_allowed = 1;
          if (error_deadline == 0 && write_ready[p] < 0 && write_done[p] + IG_CREDITS <= cycle + 1 && write_behind[p].size() == 0) begin
            error_deadline = cycle + 8;
          end
        end
      end else begin
        // idle links carry noise on their data, and on valid too while the
        // block is in reset, where it must be ignored
        drive_valid[p]         = noise ? 1'($urandom_range(1)) : 1'b0;
        drive_data[32*p +: 32] = $urandom;
        drive_side[16*p +: 16] = 16'($urandom);
      end
      tx_sent_lag[p][2] = tx_sent_lag[p][1];
      tx_sent_lag[p][1] = tx_sent_lag[p][0];
      tx_sent_lag[p][0] = tx_sent_total[p];
    end
  endfunction

  // The pulse driven here is sampled by the block at the next edge. A flit
  // collected at this edge was loaded into the output register at the edge
  // before, so a pulse from bit k of ds_taken_recent reaches the block k + 2
  // edges after that load.
  function automatic void drive_credits(input bit hold, input bit noise);
    for (int q = 0; q < link_count; q++) begin
      bit pulse;
      pulse = 0;
      if (noise) pulse = 1'($urandom_range(1));
      else if (hold) pulse = 0;
      else if (ds_outstanding[q] > 0) begin
        case (ds_mode[q])
          DS_PROMPT: pulse = 1;
          DS_RANDOM: pulse = ($urandom_range(99) < ds_return_pct[q]);
          DS_LOOP:   pulse = ds_taken_recent[q][loop_credit_edge - 2];
          default:   pulse = 0;
        endcase
        if (pulse) ds_outstanding[q]--;
      end
      drive_credit[q] = pulse;
    end
  endfunction

  // ---------------------------------------------------------------- table port
  function automatic void port_reset();
    for (int p = 0; p < link_count; p++) begin
      write_ready[p] = -1;
      write_fails[p] = 0;
      write_done[p]  = 0;
      write_behind[p].delete();
    end
    port_last  = LINKS - 1;
    port_free  = 0;
    port_exact = 1;
  endfunction

  // A write that a link samples with no write of its own pending joins the
  // port two edges later. One sampled behind a pending write waits for decode,
  // which the bench does not time exactly.
  function automatic void port_sample(input int p, input bit fails);
    longint sampled;
    sampled = cycle + 1;
    if (write_ready[p] >= 0 || write_done[p] > sampled || write_behind[p].size() != 0) begin
      write_behind[p].push_back(fails);
      port_exact = 0;
    end else begin
      write_ready[p] = sampled + TABLE_TAKE_EDGES;
      write_fails[p] = fails;
    end
  endfunction

  function automatic void port_step();
    if (pin_low_recent[RESET_DELAY]) begin
      port_reset();
      return;
    end
    if (cycle < port_free) return;
    for (int k = 1; k <= LINKS; k++) begin
      int p;
      p = (port_last + k) % LINKS;
      if (write_ready[p] >= 0 && write_ready[p] <= cycle) begin
        port_last      = p;
        port_free      = cycle + TABLE_PORT_EDGES;
        write_done[p]  = cycle + TABLE_CHECK_EDGES;
        write_ready[p] = -1;
        if (write_fails[p]) begin
          error_allowed = 1;
          if (error_deadline == 0) error_deadline = cycle + TABLE_CHECK_EDGES + 2;
        end
        if (write_behind[p].size() != 0) begin
          write_fails[p] = write_behind[p].pop_front();
          write_ready[p] = write_done[p] + TABLE_TAKE_EDGES;
        end
        break;
      end
    end
  endfunction

  function automatic bit port_idle();
    for (int p = 0; p < link_count; p++) begin
      if (write_ready[p] >= 0 || write_behind[p].size() != 0 || write_done[p] >= cycle) return 0;
    end
    return 1;
  endfunction

  function automatic void check_port_exact();
    if (!port_exact || !port_idle()) fail("bench: the order of the table port is not known here");
  endfunction

  // Position of a link in the port's round-robin order for writes that links
  // sample at one edge while the port is idle, 0 for the first taken.
  function automatic int port_turn(input int p);
    return (p - port_last - 1 + LINKS) % LINKS;
  endfunction

  // Outputs loaded at an edge at which the block was in reset
  function automatic void check_reset_outputs();
    if (reset_output_failed) return;
    if (ig_credit !== '0 || eg_valid !== '0 || mgmt_error !== 1'b0) begin
      fail($sformatf("outputs after an edge in the block's reset: ig_credit %b eg_valid %b mgmt_error %b",
                     ig_credit, eg_valid, mgmt_error));
      reset_output_failed = 1;
    end
  endfunction

  // mgmt_idle falls IDLE_RESET_DELAY edges after the pin and stays low until
  // the credits after reset have been returned, then rises when no flit came.
  function automatic void check_reset_idle();
    longint since;
    since = cycle - pin_release_edge;
    if (pin_low_recent[IDLE_RESET_DELAY + 1] || (!pin_low_recent[0] && since > 0 && since < RESET_IDLE_EDGE)) begin
      if (mgmt_idle !== 1'b0 && !reset_idle_failed) begin
        fail($sformatf("mgmt_idle %b %0d edges after rst_n was first sampled low and %0d after it rose", mgmt_idle,
                       cycle - pin_low_edge, since));
        reset_idle_failed = 1;
      end
    end else if (since == RESET_IDLE_EDGE && flits_since_release == 0 && mgmt_idle !== 1'b1) begin
      fail($sformatf("mgmt_idle did not rise %0d edges after rst_n rose with no flit sent", since));
    end
  endfunction

  // The credits returned after reset come one a cycle on every link at once,
  // and none before them.
  function automatic void check_reset_credits();
    longint since;
    since = cycle - pin_release_edge;
    if (since < RESET_CREDIT_EDGE) begin
      if (ig_credit !== '0) fail($sformatf("ig_credit %b %0d edges after rst_n rose, before the credits after reset are due",
                                           ig_credit, since));
    end else if (since < RESET_CREDIT_EDGE + RESET_CREDITS) begin
      if (ig_credit !== 8'hFF) fail($sformatf("ig_credit %b at credit %0d of the %0d returned after reset",
                                              ig_credit, since - RESET_CREDIT_EDGE + 1, RESET_CREDITS));
    end
  endfunction

  // Called at every rising edge, where the ports still hold what that edge samples,
  // so the outputs are those loaded at the edge before. The partners are reset by
  // the same rst_n and leave reset when it is sampled high, while the block follows
  // RESET_DELAY edges behind. The partners' next outputs are left in the drive
  // variables.
  function automatic void clock_edge();
    bit next_reset;
    bit block_reset_next;
    bit pin_low;
    cycle = cycle + 1;
    busy_history.push_back(0);
    accept_history.push_back(0);

    pin_low        = (rst_n !== 1'b1);
    pin_low_recent = {pin_low_recent[30:0], pin_low};
    if (scan_en === 1'b1) shift_seen = 1;
    if (pin_low) shift_seen = 0;

    // mgmt_error holds until the block's own reset acts, RESET_DELAY edges
    // after the pin's
    if (error_held && !pin_low_recent[RESET_DELAY + 1] && mgmt_error !== 1'b1) begin
      fail($sformatf("mgmt_error fell %0d edges after rst_n was first sampled low, before the block's reset",
                     cycle - pin_low_edge));
      error_held = 0;
    end
    if (pin_low && !pin_low_recent[1]) begin
      pin_low_edge      = cycle;
      reset_idle_failed = 0;
    end
    if (pin_low_recent[RESET_DELAY + 1] || shift_seen) error_held = 0;
    else if (!pin_low && error_seen) error_held = 1;
    if ((pin_low_recent[IDLE_RESET_DELAY + 1] || reset_acted) && !shift_seen) check_reset_idle();
    port_step();

    if (pin_low_recent[RESET_DELAY + 1]) begin
      if (!reset_acted || release_edge != cycle - 2) reset_output_failed = 0;
      reset_acted  = 1;
      release_edge = cycle - 1;
      check_reset_outputs();
    end

    if (pin_low) begin
      partner_reset();
      pin_release_edge = cycle;
    end else if (reset_acted && !shift_seen) begin
      check_reset_credits();
      collect_credits();
      accept_history[cycle] = count_ones(ig_credit);
      busy_history[cycle]   = count_ones(eg_valid);
      collect_egress();
      while (completed.size() != 0) begin
        chunk_t c;
        c = completed.pop_front();
        if (c.gather) finish_shard(c);
        else finish_result(c);
      end
      check_status();
    end

    // An open shard whose link has had credits but no row for 100 edges ended
    // without last, which is legal only for a chunk ended by an error.
    for (int q = 0; q < link_count; q++) begin
      if (!mon_open[q] || eg_valid[q] || ds_outstanding[q] >= EG_CREDITS || shift_seen) mon_stall[q] = 0;
      else mon_stall[q]++;
      if (mon_stall[q] > 100 && mon_op[q] == OP_SHARD) close_chunk(q, 0);
    end

    // watchdogs
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: test ran past %0d cycles", cycle_limit));
      report_outstanding();
      finish_run();
    end
    if (cycle - last_activity > 4000) begin
      fail("watchdog: no flit moved for 4000 cycles");
      report_outstanding();
      finish_run();
    end

    // shift and reset for the next edge, then the partners' outputs, with
    // noise where the block is in reset at that edge
    drive_scan_en = (shift_request > 0);
    if (shift_request > 0) shift_request--;
    if (drive_scan_en) shift_held = 1;
    next_reset = (reset_request > 0);
    if (reset_request > 0) reset_request--;
    if (next_reset) shift_held = 0;
    if (next_reset && !reset_driven) clear_expectations();
    reset_driven     = next_reset;
    drive_reset_n    = !next_reset;
    block_reset_next = (RESET_DELAY == 0) ? next_reset : pin_low_recent[RESET_DELAY - 1];
    drive_ingress(next_reset || shift_held, block_reset_next);
    drive_credits(next_reset || shift_held, block_reset_next);
  endfunction

  // ==========================================================================
  // Run control and waits
  // ==========================================================================

  task automatic end_run();
    step(4);
    finish_run();
  endtask

  task automatic step(input int edges = 1);
    repeat (edges) @(negedge core_clk);
  endtask

  // Reset starts at the next edge. Flits queued after this returns are presented
  // from the first edge that samples rst_n high.
  task automatic reset_dut(input int edges);
    reset_request = edges;
    step(1);
  endtask

  task automatic wait_reset_done();
    while (reset_request != 0 || reset_driven) step(1);
  endtask

  task automatic wait_credits_home();
    for (int p = 0; p < link_count; p++) while (tx_credits[p] != IG_CREDITS) step(1);
  endtask

  task automatic restart();
    reset_dut(RESET_MIN_PULSE);
    wait_reset_done();
    wait_credits_home();
  endtask

  function automatic bit tx_empty();
    for (int p = 0; p < link_count; p++) if (traffic.tx_queue[p].size() != 0) return 0;
    return 1;
  endfunction

  function automatic bit link_home(input int p);
    return traffic.tx_queue[p].size() == 0 && tx_credits[p] == IG_CREDITS;
  endfunction

  function automatic bit quiet();
    if (!tx_empty() || traffic.outstanding.size() != 0) return 0;
    for (int p = 0; p < link_count; p++) begin
      if (tx_credits[p] != IG_CREDITS || ds_outstanding[p] != 0 || mon_open[p] || mon_trailer_due[p]) return 0;
    end
    return 1;
  endfunction

  task automatic wait_tx_empty();
    while (!tx_empty()) step(1);
  endtask

  task automatic wait_table_idle();
    while (!port_idle()) step(1);
  endtask

  task automatic wait_link_home(input int p, input int margin);
    while (!link_home(p)) step(1);
    step(margin);
  endtask

  task automatic wait_quiet(input int limit = 20000);
    longint start;
    start = cycle;
    while (!quiet()) begin
      if (cycle - start > limit) begin
        fail("traffic did not finish");
        report_outstanding();
        finish_run();
      end
      step(1);
    end
  endtask

  task automatic drain(input bit expect_error, input int limit = 20000);
    longint start;
    for (int q = 0; q < link_count; q++) if (ds_mode[q] == DS_HOLD) ds_mode[q] = DS_PROMPT;
    wait_quiet(limit);
    start = cycle;
    while (mgmt_idle !== 1'b1) begin
      if (cycle - start > 16) begin
        fail("mgmt_idle did not rise after the traffic drained");
        break;
      end
      step(1);
    end
    if (expect_error && !error_seen) fail("mgmt_error expected but not set");
  endtask

  // Each link of the mask writes the entry at one edge, before any of its data.
  task automatic configure(input int group, input logic [7:0] mask, input bit gather, input int base,
                           input int count);
    longint at;
    wait_tx_empty();
    at = cycle + 3;
    if (mask == 0) traffic.table_write(0, group, mask, gather, base, count, at, 0);
    for (int p = 0; p < link_count; p++) if (mask[p]) traffic.table_write(p, group, mask, gather, base, count, at, 0);
    wait_tx_empty();
    wait_table_idle();
    step(2);
  endtask

  // ---------------------------------------------------------------- figures
  function automatic real window_percent(input bit egress, input longint from, input longint upto, input int lanes);
    longint total;
    total = 0;
    for (longint c = from; c < upto; c++) begin
      if (egress) total += longint'(busy_history[c]);
      else total += longint'(accept_history[c]);
    end
    return 100.0 * real'(total) / real'(lanes * (upto - from));
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // ---------------------------------------------------------------- workload behind table writes
  // Every link writes both groups and sends its contributions right behind
  // its writes. The port takes one write every third edge, so the last link
  // waits about 45 cycles for its second write. Each link must then catch up
  // and keep its bank busy, which gives the reduce goal over the same window
  // as the first phase.
  task automatic reduce_behind_writes();
    longint start;
    longint finish;
    longint from;
    longint upto;
    real    percent;

    restart();
    start = cycle;
    for (int r = 0; r < link_count; r++) begin
      traffic.table_write(r, 0, 8'hFF, 0, 0, 8, 0, 0);
      traffic.table_write(r, 1, 8'hFF, 0, 8, 8, 0, 0);
      for (int k = 0; k < 64; k++) begin
        traffic.fill_payload(16, DATA_ORDER);
        traffic.send_contribution(r, k / 32, (k + 5 * r) % 32, 16);
      end
    end
    wait_tx_empty();
    finish = cycle;
    drain(0, 40000);
    from = start + 100;
    upto = finish - 100;
    percent = window_percent(0, from, upto, BANKS);
    $display("BENCH reduce behind table writes: window %0d to %0d, %0.2f %% of bank cycles", from, upto, percent);
    if (upto - from < 1000) fail("reduce window behind table writes shorter than 1,000 cycles");
    if (percent < real'(REDUCE_BANK_GOAL)) begin
      fail($sformatf("reduce behind a table write on every link takes %0.2f %% of bank cycles, below %0d %%", percent,
                     REDUCE_BANK_GOAL));
    end
  endtask

  // ---------------------------------------------------------------- empty cycles between slots
  // Sends a slow 16-flit shard that keeps the port busy, one flit every 10
  // cycles, while other chunks for that port are written.
  function automatic Record slow_shard(input int link, input int group, input int chunk, input longint at);
    Record r;
    int    gap;
    gap = traffic.flit_gap;
    traffic.flit_gap = 10;
    traffic.fill_payload(16, DATA_NORMAL);
    traffic.send_shard(link, group, chunk, 16, at);
    r = traffic.last_record;
    traffic.flit_gap = gap;
    return r;
  endfunction

  // Counts empty cycles on a link from the last flit of a record on.
  task automatic watch_after(input Record r, input int port);
    while (r.pending[port]) step(1);
    gap_between[port] = 0;
    gap_inside[port]  = 0;
    gap_worst[port]   = 0;
    gap_where[port]   = "";
    gap_watch[port]   = 1;
  endtask

  // Reports the empty cycles counted on a link since watch_after, and fails
  // when any followed a slot's last flit or, with strict set, lay inside a
  // slot.
  function automatic void report_gaps(input int q, input bit strict);
    gap_watch[q] = 0;
    $display("BENCH %s: link %0d left %0d empty cycles after slots and %0d inside them, worst %0d", case_name, q,
             gap_between[q], gap_inside[q], gap_worst[q]);
    if (gap_between[q] != 0 || (strict && gap_inside[q] != 0)) begin
      fail($sformatf("link %0d: %s: %0d empty cycles after a slot's last flit and %0d inside slots, between edges%s",
                     q, case_name, gap_between[q], gap_inside[q], gap_where[q]));
    end
  endfunction

  // Port 4 is kept on a slow shard while shards of 8 and 16 flits and
  // results of 8 and 16 rows for it are written, two of them at a time in one
  // bank. It then sends them from its windows and pulls, and must send each
  // slot's first flit in the cycle after the last flit of the slot before.
  task automatic slots_from_windows();
    Record slow;
    int    chunks[8];
    int    lengths[8];
    chunks  = '{0, 4, 1, 6, 8, 5, 9, 2};
    lengths = '{16, 8, 16, 8, 16, 8, 16, 16};
    restart();
    configure(2, 8'h12, 1, 0, 1);
    configure(3, 8'h14, 1, 1, 3);
    configure(4, 8'h90, 1, 4, 3);
    configure(5, 8'h09, 0, 7, 5);
    start_case("N7 slots one after another from the windows");
    slow = slow_shard(1, 2, 3, cycle + 3);
    step(4);
    for (int k = 0; k < 8; k++) begin
      traffic.fill_payload(lengths[k], DATA_NORMAL);
      traffic.send_shard(k < 4 ? 2 : 7, k < 4 ? 3 : 4, chunks[k], lengths[k]);
    end
    for (int r = 0; r < 4; r += 3) begin
      for (int k = 0; k < 2; k++) begin
        traffic.fill_payload(16 - 8 * k, DATA_ORDER);
        traffic.send_contribution(r, 5, 16 + k, 16 - 8 * k);
      end
    end
    watch_after(slow, 4);
    wait_quiet();
    report_gaps(4, 0);
    end_case();
    drain(0);
  endtask

  // Port 4 pulls three 16-flit shards of bank 0 at full rate while a middle
  // reduce contribution of one flit reads one row of SRAM 0 there, at a sweep
  // of edges. That read refuses at most one pull, once, and the row four
  // beyond leaves time to repeat it, so the port must send without an empty
  // cycle. Rank 5 completes the chunk once the shards have left.
  task automatic pull_refused_once();
    restart();
    configure(2, 8'h12, 1, 0, 1);
    configure(3, 8'h14, 1, 1, 3);
    configure(5, 8'h29, 0, 4, 4);
    for (int offset = 0; offset < 16; offset++) begin
      Record  slow;
      longint at;
      start_case($sformatf("N8 one reduce read in bank 0 at %0d edges after the slow shard's last flit", offset - 4));
      traffic.fill_payload(1, DATA_ORDER);
      traffic.send_contribution(0, 5, 4, 1);
      at = cycle + 3;
      slow = slow_shard(1, 2, 3, at);
      for (int k = 0; k < 3; k++) begin
        traffic.fill_payload(16, DATA_NORMAL);
        traffic.send_shard(2, 3, 4 * k, 16, at + 4);
      end
      traffic.fill_payload(1, DATA_ORDER);
      traffic.send_contribution(3, 5, 4, 1, at + 15 * 10 + offset - 4);
      traffic.fill_payload(1, DATA_ORDER);
      traffic.send_contribution(5, 5, 4, 1, at + 15 * 10 + 120);
      watch_after(slow, 4);
      wait_quiet();
      report_gaps(4, 1);
      end_case();
    end
    drain(0);
  endtask

  // Port 1 pulls three 16-flit shards of bank 0 at full rate while middle
  // one-flit contributions to two chunks there read row 0 of their slots,
  // both on SRAM 0, four edges apart, swept over the three shards' stream. A
  // row of SRAM 0 can thus be refused at its first pick and at its first
  // repeat, and the second repeat, two cycles later, is picked. With credits
  // to spare the port chooses each row while it sends the first flit of the
  // row four before it, so that row's flit sampled at s gives a pull on the
  // lane in the cycle that ends at s + 3, or s + 9 after two refusals. Each
  // later flit must be sampled one edge after the flit before it, and a row's
  // first flit may come later only up to s + 10.
  task automatic pull_refused_twice();
    restart();
    configure(2, 8'h42, 1, 0, 1);
    configure(3, 8'h82, 1, 1, 3);
    configure(5, 8'h25, 0, 4, 4);
    for (int offset = 0; offset < 48; offset++) begin
      Record  slow;
      Record  shards[3];
      longint at;
      start_case($sformatf("two reduce reads in bank 0 from %0d edges after the slow shard's last flit at port 1",
                           offset - 4));
      for (int k = 0; k < 2; k++) begin
        traffic.fill_payload(1, DATA_ORDER);
        traffic.send_contribution(5, 5, 8 * k, 1);
      end
      at = cycle + 3;
      slow = slow_shard(6, 2, 3, at);
      for (int k = 0; k < 3; k++) begin
        traffic.fill_payload(16, DATA_NORMAL);
        traffic.send_shard(7, 3, 4 * k, 16, at + 4);
        shards[k] = traffic.last_record;
      end
      for (int k = 0; k < 2; k++) begin
        traffic.fill_payload(1, DATA_ORDER);
        traffic.send_contribution(2 * k, 5, 8 * k, 1, at + 15 * 10 + offset - 4 + 4 * k);
      end
      for (int k = 0; k < 2; k++) begin
        traffic.fill_payload(1, DATA_ORDER);
        traffic.send_contribution(2 - 2 * k, 5, 8 * k, 1, at + 15 * 10 + 120);
      end
      watch_after(slow, 1);
      wait_quiet();
      report_gaps(1, 0);

      // rows 4 to 7 of each shard
      for (int k = 0; k < 3; k++) begin
        for (int f = 8; f < 16; f++) begin
          longint latest;
          latest = shards[k].seen_by[1][f - 1] + 1;
          if (f % 2 == 0 && shards[k].seen_by[1][f - 8] + 10 > latest) latest = shards[k].seen_by[1][f - 8] + 10;
          if (shards[k].seen_by[1][f] > latest) begin
            fail($sformatf("link 1: %s: flit %0d of shard %0d seen at %0d, after %0d (flits seen at%s)", case_name, f,
                           k, shards[k].seen_by[1][f], latest, seen_list(shards[k], 1, 0)));
            break;
          end
        end
      end
      end_case();
    end
    drain(0);
  endtask

  // Ports x and y each send a slow shard, hold a 2-flit shard in the next
  // window and find one written 16-flit shard of bank b, which targets both,
  // among their offers. Port y's slow shard ends two cycles after port x's.
  // The short shards need no pull, so each port pulls rows 0 to 3 of the
  // 16-flit shard in consecutive cycles, port y two cycles behind port x,
  // and each pull of port y finds the row it names on the lane. Port x's
  // pulls of rows 2 and 3 reach the pick while the answers of rows 0 and 1
  // are on the lanes. Nothing else reads the bank, so every pull of port x
  // is answered four cycles after it is chosen, every row serves port y as
  // well, and neither port may leave an empty cycle inside the shard.
  task automatic pulls_from_written_slot();
    restart();
    for (int trial = 0; trial < LINKS * BANKS; trial++) begin
      Record slow[2];
      int    ports[2];
      int    sources[3];
      int    bank;
      bank     = trial % BANKS;
      ports[1] = trial / BANKS;
      ports[0] = (ports[1] + 3) % LINKS;
      for (int k = 0; k < 3; k++) sources[k] = (ports[1] + 4 + k) % LINKS;
      if (bank == 0) begin
        for (int k = 0; k < 2; k++) begin
          configure(2 + k, (8'd1 << ports[k]) | (8'd1 << sources[k]), 1, k, 1);
          configure(4 + k, (8'd1 << ports[k]) | (8'd1 << sources[2]), 1, 2 + k, 1);
        end
        configure(6, (8'd1 << ports[0]) | (8'd1 << ports[1]) | (8'd1 << sources[2]), 1, 4, 1);
      end
      start_case($sformatf("ports %0d and %0d pull a written shard of bank %0d from its first row", ports[0], ports[1],
                           bank));
      traffic.flit_gap = 5;
      for (int k = 0; k < 2; k++) begin
        traffic.fill_payload(16, DATA_NORMAL);
        traffic.send_shard(sources[k], 2 + k, (bank + 3) % BANKS, 16, cycle + 3 + 2 * k);
        slow[k] = traffic.last_record;
      end
      traffic.flit_gap = 0;
      step(4);
      for (int k = 0; k < 2; k++) begin
        traffic.fill_payload(2, DATA_NORMAL);
        traffic.send_shard(sources[2], 4 + k, (bank + 1 + k) % BANKS, 2);
      end
      traffic.fill_payload(16, DATA_NORMAL);
      traffic.send_shard(sources[2], 6, bank, 16);
      fork
        watch_after(slow[0], ports[0]);
        watch_after(slow[1], ports[1]);
      join
      wait_quiet();
      for (int k = 0; k < 2; k++) begin
        gap_watch[ports[k]] = 0;
        if (gap_inside[ports[k]] != 0) begin
          fail($sformatf("link %0d: %s: %0d empty cycles inside a slot, between edges%s", ports[k], case_name,
                         gap_inside[ports[k]], gap_where[ports[k]]));
        end
      end
      end_case();
    end
    drain(0);
  endtask

  // Port q holds a shard A of 7, 5 or 3 flits in its next window, written
  // through while a slow shard keeps the port busy, and is offered a written
  // 16-flit shard B of another bank. When the slow shard ends, A is sent from
  // the window and B is taken at the same edge. A needs no pull, so B's row 0
  // is pulled in the first cycle of A's send and is on the lane four cycles
  // later. B's first flit must follow A's last flit after 4 - L empty cycles
  // for an L-flit A, none from four flits on, and B must have no empty cycle
  // inside. A port that pulled flits beyond A's known end would reach B late.
  task automatic pulls_after_held_shard();
    restart();
    for (int trial = 0; trial < 3 * LINKS; trial++) begin
      Record slow;
      int    port;
      int    length;
      int    expected;
      port     = trial % LINKS;
      length   = 7 - 2 * (trial / LINKS);
      expected = length < 4 ? 4 - length : 0;
      configure(2, (8'd1 << port) | (8'd1 << ((port + 1) % LINKS)), 1, 0, 1);
      configure(3, (8'd1 << port) | (8'd1 << ((port + 2) % LINKS)), 1, 1, 1);
      configure(4, (8'd1 << port) | (8'd1 << ((port + 3) % LINKS)), 1, 2, 1);
      start_case($sformatf("a written shard after a held %0d-flit shard at port %0d", length, port));
      slow = slow_shard((port + 1) % LINKS, 2, 3, cycle + 3);
      step(4);
      traffic.fill_payload(length, DATA_NORMAL);
      traffic.send_shard((port + 2) % LINKS, 3, 1, length);
      step(30);
      traffic.fill_payload(16, DATA_NORMAL);
      traffic.send_shard((port + 3) % LINKS, 4, 0, 16);
      watch_after(slow, port);
      wait_quiet();
      gap_watch[port] = 0;
      if (gap_between[port] != expected || gap_inside[port] != 0) begin
        fail($sformatf("link %0d: %s: %0d empty cycles after slots (expected %0d) and %0d inside them, between edges%s",
                       port, case_name, gap_between[port], expected, gap_inside[port], gap_where[port]));
      end
      end_case();
    end
    drain(0);
  endtask

  // Ports 4 and 5 leave slow shards zero to seven cycles apart and then pull
  // three 16-flit shards each, all in bank 0, so that they pull different rows
  // of one SRAM at once. Every row is written and no reduce read takes a
  // cycle, so each port's wait for its next flit is bounded by the fair pick
  // as in the starve run.
  task automatic two_ports_one_sram();
    Record slow[2];
    restart();
    configure(2, 8'h12, 1, 0, 1);
    configure(3, 8'h14, 1, 1, 3);
    configure(6, 8'h28, 1, 4, 1);
    configure(7, 8'h60, 1, 5, 3);
    for (int offset = 0; offset < 8; offset++) begin
      start_case($sformatf("N8 two ports pulling one SRAM, %0d cycles apart", offset));
      slow[0] = slow_shard(1, 2, 3, cycle + 3);
      slow[1] = slow_shard(3, 6, 3, cycle + 3 + offset);
      step(4);
      for (int k = 0; k < 3; k++) begin
        traffic.fill_payload(16, DATA_NORMAL);
        traffic.send_shard(2, 3, 4 * k, 16);
        traffic.fill_payload(16, DATA_NORMAL);
        traffic.send_shard(6, 7, 4 * k, 16);
      end
      fork
        watch_after(slow[0], 4);
        watch_after(slow[1], 5);
      join
      wait_quiet();
      for (int q = 4; q < 6; q++) begin
        report_gaps(q, 0);
        if (gap_worst[q] > PULL_WAIT_BOUND) begin
          fail($sformatf("link %0d: %s: waited %0d cycles for a flit, above %0d, between edges%s", q, case_name,
                         gap_worst[q], PULL_WAIT_BOUND, gap_where[q]));
        end
      end
      end_case();
    end
    drain(0);
  endtask

  // ---------------------------------------------------------------- workload
  // Rank r takes chunk (k + 5r) mod 32 at step k, so every bank always has two
  // ranks on different chunks and a chunk is revisited at least two steps later.
  task automatic test_workload();
    longint start;
    longint finish;
    longint from;
    longint upto;
    real    percent;

    reset_dut(RESET_MIN_PULSE);
    wait_reset_done();
    configure(0, 8'hFF, 0, 0, 8);
    configure(1, 8'hFF, 0, 8, 8);
    start = cycle;
    for (int r = 0; r < link_count; r++) begin
      for (int k = 0; k < 64; k++) begin
        traffic.fill_payload(16, DATA_ORDER);
        traffic.send_contribution(r, k / 32, (k + 5 * r) % 32, 16);
      end
    end
    wait_tx_empty();
    finish = cycle;
    drain(0, 40000);
    from = start + 100;
    upto = finish - 100;
    percent = window_percent(0, from, upto, BANKS);
    $display("BENCH reduce window %0d to %0d, %0d cycles, phase took %0d cycles", from, upto, upto - from,
             cycle - start);
    if (upto - from < 1000) fail("reduce window shorter than 1,000 cycles");
    $display("FIGURE reduce_bank_pct %0.2f", percent);

    // All-gather: each rank sources one chunk per bank, and a collective reuses
    // a slot range only after the one before it there has been delivered.
    configure(0, 8'hFF, 1, 0, 8);
    configure(1, 8'hFF, 1, 8, 8);
    start = cycle;
    for (int collective = 0; collective < 5; collective++) begin
      if (collective >= 2) begin
        bit pending;
        pending = 1;
        while (pending) begin
          pending = 0;
          foreach (traffic.outstanding[i]) if (traffic.outstanding[i].batch == collective - 2) pending = 1;
          if (pending) step(1);
        end
      end
      for (int r = 0; r < link_count; r++) begin
        for (int i = 0; i < BANKS; i++) begin
          traffic.fill_payload(16, DATA_NORMAL);
          traffic.send_shard(r, collective % 2, 4 * r + (i + r) % 4, 16, 0, collective);
        end
      end
    end
    drain(0, 40000);

    // from the end of the start-up to the first link that runs out of work
    from = start + 300;
    upto = ds_last_flit[0];
    for (int q = 1; q < link_count; q++) if (ds_last_flit[q] < upto) upto = ds_last_flit[q];
    upto = upto - 32;
    percent = window_percent(1, from, upto, LINKS);
    $display("BENCH gather window %0d to %0d, %0d cycles, phase took %0d cycles", from, upto, upto - from,
             cycle - start);
    if (upto - from < 1000) fail("gather window shorter than 1,000 cycles");
    $display("FIGURE gather_link_pct %0.2f", percent);

    reduce_behind_writes();
    slots_from_windows();
    pull_refused_once();
    pull_refused_twice();
    pulls_from_written_slot();
    pulls_after_held_shard();
    two_ports_one_sram();
  endtask

  // ---------------------------------------------------------------- latency
  // The final starts its chunk gap edges after the last flit of the one before it,
  // or once that one has been absorbed when gap is negative.
  task automatic latency_reduce_pair(input int first_rank, input int second_rank, input int group, input int chunk,
                           input int length, input int gap);
    longint at;
    traffic.measure_latency = 1;
    at = cycle + 2;
    traffic.fill_payload(length, DATA_NORMAL);
    traffic.send_contribution(first_rank, group, chunk, length, at);
    if (gap < 0) wait_link_home(first_rank, 20);
    traffic.fill_payload(length, DATA_NORMAL);
    traffic.send_contribution(second_rank, group, chunk, length, gap < 0 ? cycle + 1 : at + (length - 1) * traffic.flit_gap + gap);
    traffic.last_record.order_fixed       = 1;
    traffic.last_record.order_expected[0] = first_rank;
    traffic.last_record.order_expected[1] = second_rank;
    wait_quiet();
    step(4);
  endtask

  // ---------------------------------------------------------------- latency after a recent take
  // Two one-flit shards in one bank, from two links two to ten edges apart,
  // to idle targets. The ports that took the first shard are still reading
  // that bank's list when the second is announced, and the search results
  // for them fall in the cycles around that announcement. Each port must
  // still take the second shard at once, and none may lose it.
  task automatic latency_after_take();
    configure(2, 8'h00, 0, 0, 0);
    configure(3, 8'h00, 0, 0, 0);
    configure(4, 8'hFF, 1, 0, 4);
    configure(5, 8'h07, 1, 4, 4);
    configure(6, 8'h24, 0, 8, 8);
    for (int trial = 0; trial < 2 * 9 * BANKS; trial++) begin
      int     spacing;
      int     bank;
      int     group;
      int     first;
      int     second;
      longint at;
      spacing = 2 + (trial / 2) % 9;
      bank    = trial / 18;
      group   = trial % 2 ? 4 : 5;
      first   = group == 5 ? (spacing + bank) % 3 : (3 * bank + spacing) % LINKS;
      second  = group == 5 ? (first + 1 + trial / 2 % 2) % 3 : (first + 1 + spacing % 7) % LINKS;
      start_case($sformatf("N2 one-flit shards of links %0d and %0d, %0d edges apart in bank %0d, mask %02h", first,
                           second, spacing, bank, traffic.model_mask[group]));
      at = cycle + 3;
      traffic.latency_bound = GATHER_PORT_BOUND;
      traffic.fill_payload(1, DATA_NORMAL);
      traffic.send_shard(first, group, bank, 1, at);
      traffic.fill_payload(1, DATA_NORMAL);
      traffic.send_shard(second, group, bank + (group == 5 ? 4 : 8), 1, at + spacing);
      traffic.latency_bound = 0;
      wait_quiet(300);
      step(4);
      end_case();
    end

    // A reduce final two to five edges after a one-flit shard to seven targets
    // in its bank, whose destination is one of them. Rank 2's contribution is
    // absorbed before.
    for (int trial = 0; trial < 4 * 2 * BANKS; trial++) begin
      int     delay;
      int     length;
      int     bank;
      int     dest;
      int     source;
      longint at;
      delay  = 2 + trial % 4;
      length = 1 + (trial / 4) % 2;
      bank   = trial / 8;
      dest   = (bank + trial) % LINKS;
      source = (dest + 1 + trial % 3) % LINKS;
      if (source == 5) source = (source + 1) % LINKS;
      if (source == dest) source = (source + 1) % LINKS;
      start_case($sformatf("N2 %0d-flit reduce final %0d edges after a shard of link %0d in bank %0d, destination %0d",
                           length, delay, source, bank, dest));
      traffic.fill_payload(length, DATA_NORMAL);
      traffic.send_contribution(2, 6, 4 * dest + bank, length, cycle + 2);
      wait_link_home(2, 20);
      at = cycle + 3;
      traffic.latency_bound = GATHER_PORT_BOUND;
      traffic.fill_payload(1, DATA_NORMAL);
      traffic.send_shard(source, 4, bank + 4 * (trial % 4), 1, at);
      traffic.latency_bound = REDUCE_PORT_BOUND;
      traffic.fill_payload(length, DATA_NORMAL);
      traffic.send_contribution(5, 6, 4 * dest + bank, length, at + delay);
      force_order(2, 5);
      traffic.latency_bound = 0;
      wait_quiet(300);
      step(4);
      end_case();
    end
  endtask

  // ---------------------------------------------------------------- announcement in a search result cycle
  // Port 4 sends a slow shard of bank 1 and takes a one-flit shard of link 2
  // in bank 0 as its next slot, which starts a search of bank 0 for it. A
  // one-flit shard of link 7 for port 4 alone is announced in bank 0 one to
  // six cycles later, among them the cycle in which the search result
  // reaches the port. Both windows are in use, so only the port's offer can
  // keep the new slot, which must be served.
  task automatic announcement_in_result_cycle();
    configure(4, 8'h00, 0, 0, 0);
    configure(5, 8'h00, 0, 0, 0);
    configure(9, 8'h12, 1, 0, 1);
    configure(10, 8'h14, 1, 1, 1);
    configure(11, 8'h90, 1, 2, 1);
    for (int spacing = 1; spacing <= 6; spacing++) begin
      longint at;
      start_case($sformatf("N4 shard announced in bank 0 %0d edges after port 4's take there", spacing));
      at = cycle + 3;
      void'(slow_shard(1, 9, 1, at));
      traffic.fill_payload(1, DATA_NORMAL);
      traffic.send_shard(2, 10, 0, 1, at + 20);
      traffic.fill_payload(1, DATA_NORMAL);
      traffic.send_shard(7, 11, 0, 1, at + 20 + spacing);
      wait_quiet(600);
      step(4);
      end_case();
    end
    for (int group = 9; group < 12; group++) configure(group, 8'h00, 0, 0, 0);
  endtask

  // ---------------------------------------------------------------- reduce latency cases
  // The cases of the specification's table of final-row latencies, counted
  // as grant edge plus 7 with no other traffic in the bank. Contributions are
  // sent one flit every other cycle from the given first-flit edges, and the
  // worst row of the final must take exactly the cycles given there. Cases
  // inside the conditions of the reduce bound must also meet it, and
  // same-edge first flits must meet 2n + 10.
  task automatic reduce_case(input string name, input int group, input int ranks[4], input int starts[4],
                             input int count, input int length, input int chunk, input logic [63:0] allowed,
                             input int bound, input int forced);
    longint at;
    Record  final_record;
    start_case($sformatf("N5 %s, %0d-flit contributions, chunk %0d", name, length, chunk));
    at = cycle + 3;
    for (int k = 0; k < count; k++) begin
      traffic.fill_payload(length, DATA_NORMAL);
      traffic.send_contribution(ranks[k], group, chunk, length, at + starts[k]);
    end
    final_record = traffic.last_record;
    final_record.worst_allowed = allowed;
    final_record.bound         = bound;
    if (forced > 0) begin
      final_record.order_fixed = 1;
      for (int k = 0; k < forced; k++) final_record.order_expected[k] = ranks[k];
    end
    wait_quiet(400);
    $display("BENCH %s: worst row of the final %0d cycles", case_name, final_record.worst_seen);
    step(4);
    end_case();
  endtask

  task automatic latency_reduce_cases();
    int pair[4];
    int three[4];
    int four[4];
    pair  = '{2, 5, 0, 0};
    three = '{1, 2, 5, 0};
    four  = '{1, 2, 5, 6};
    configure(7, 8'h26, 0, 0, 4);
    configure(8, 8'h66, 0, 4, 4);
    for (int side = 0; side < 2; side++) begin
      int chunk;
      chunk = side == 0 ? 1 : 14;
      reduce_case("first flit two edges after the previous last", 7, three, '{0, 4, 8, 0}, 3, 2, chunk,
                  64'd1 << 10, REDUCE_PORT_BOUND, 3);
      reduce_case("final's first flit with the previous last", 6, pair, '{0, 2, 0, 0}, 2, 2, 4 * (side + 2) + chunk % 4,
                  64'd1 << 12, REDUCE_PORT_BOUND, 2);
      reduce_case("final one edge after a one-flit contribution", 6, pair, '{0, 1, 0, 0}, 2, 1, 4 * (side + 4) + 2,
                  64'd1 << 12, REDUCE_PORT_BOUND, 2);
      reduce_case("final's first flit one edge after the previous first", 6, pair, '{0, 1, 0, 0}, 2, 2,
                  4 * (side + 6) + 3, 64'd1 << 13, 0, 2);
      for (int n = 2; n <= 16; n++) begin
        if (n > 3 && n < 16) continue;
        reduce_case("first flits at one edge", 6, pair, '{0, 0, 0, 0}, 2, n, 4 * (side + 2 * n % 6) + n % 4,
                    64'd1 << (2 * n + 10), 2 * n + 10, 0);
      end
      reduce_case("one-flit first flits at one edge", 6, pair, '{0, 0, 0, 0}, 2, 1, 4 * side + 1, 64'd1 << 13, 0, 0);
      reduce_case("four one-flit contributions", 8, four, '{0, 2, 4, 6}, 4, 1, chunk,
                  (64'd1 << 13) | (64'd1 << 15), 0, 0);
    end
  endtask

  task automatic test_latency();
    int lengths[3];
    lengths = '{1, 2, 16};
    reset_dut(RESET_MIN_PULSE);
    wait_reset_done();

    // A port takes a flit every other cycle, so the rows are sent at that rate to
    // keep them from queueing behind their own chunk.
    traffic.flit_gap = 2;

    // shards to every other rank, and reduce pairs of ranks 2 and 5
    configure(0, 8'hFF, 1, 0, 8);
    configure(1, 8'h24, 0, 8, 8);
    for (int source = 0; source < link_count; source++) begin
      for (int l = 0; l < 3; l++) begin
        traffic.measure_latency = 1;
        traffic.fill_payload(lengths[l], DATA_NORMAL);
        traffic.send_shard(source, 0, (4 * source + 5 * l + source / 2) % 32, lengths[l], cycle + 2);
        wait_quiet();
        step(4);
      end
    end

    // Shards whose flit 2k+1, the high half of a row, comes one to four idle
    // cycles after flit 2k. Every flit stays within the bound, because each
    // half is readable on its own.
    for (int source = 0; source < link_count; source++) begin
      for (int pair_gap = 2; pair_gap < 6; pair_gap++) begin
        int length;
        length = pair_gap == 2 ? 16 : 1 + pair_gap;
        traffic.measure_latency = 1;
        traffic.fill_payload(length, DATA_NORMAL);
        traffic.send_shard(source, 0, (4 * source + 3 * pair_gap + 1) % 32, length, cycle + 2);
        shape_gaps(source, length, pair_gap, 2);
        wait_quiet();
        step(4);
      end
    end

    for (int d = 0; d < link_count; d++) begin
      for (int l = 0; l < 3; l++) begin
        latency_reduce_pair(d % 2 ? 5 : 2, d % 2 ? 2 : 5, 1, 4 * d + (d + l) % 4, lengths[l], -1);
      end
    end

    // a final one to four cycles behind its predecessor's last flit
    for (int gap = 1; gap < 5; gap++) begin
      latency_reduce_pair(2, 5, 1, 9 + 4 * (gap - 1), 1, gap);
      latency_reduce_pair(5, 2, 1, 18 + 4 * (gap - 1), 2, gap);
    end

    // single-rank reduce and a two-rank all-gather group
    configure(0, 8'h00, 0, 0, 0);
    configure(1, 8'h00, 0, 0, 0);
    configure(2, 8'h40, 0, 0, 8);
    configure(3, 8'h0A, 1, 8, 8);
    for (int d = 0; d < link_count; d++) begin
      for (int l = 0; l < 3; l++) begin
        traffic.measure_latency = 1;
        traffic.fill_payload(lengths[l], DATA_NORMAL);
        traffic.send_contribution(6, 2, 4 * d + (l + d) % 4, lengths[l], cycle + 2);
        wait_quiet();
        step(4);
        traffic.fill_payload(lengths[l], DATA_NORMAL);
        traffic.send_shard(d % 2 ? 1 : 3, 3, 4 * d + (l + 2 * d) % 4, lengths[l], cycle + 2);
        wait_quiet();
        step(4);
      end
    end
    traffic.measure_latency = 0;
    latency_after_take();
    announcement_in_result_cycle();
    latency_reduce_cases();
    traffic.flit_gap = 0;
    drain(0);

    $display("BENCH latency rows measured: %0d shard, %0d result", gather_measured, reduce_measured);
    $display("FIGURE gather_latency_cycles %0d", gather_latency_worst);
    $display("FIGURE reduce_latency_cycles %0d", reduce_latency_worst);
    if (gather_measured == 0 || reduce_measured == 0) fail("latency run measured nothing");
    if (gather_latency_worst > GATHER_PORT_BOUND) begin
      fail($sformatf("all-gather latency %0d above the bound of %0d", gather_latency_worst, GATHER_PORT_BOUND));
    end
    if (reduce_latency_worst > REDUCE_PORT_BOUND) begin
      fail($sformatf("reduce latency %0d above the bound of %0d", reduce_latency_worst, REDUCE_PORT_BOUND));
    end
  endtask

  // ---------------------------------------------------------------- fp
  vector_t vectors[$];
  localparam int FILE_VECTORS = 8192;
  logic [147:0] file_vectors[FILE_VECTORS];

  // Directed cases worked out by hand, in the format of the vector file:
  // count, eight contributions in acceptance order, expected result.
  localparam int DIRECTED_COUNT = 31;
  localparam logic [147:0] DIRECTED_VECTORS [DIRECTED_COUNT] = '{
    148'h3_3f80_3b80_1c80_0000_0000_0000_0000_0000_3f81,
    148'h2_3f80_3b80_0000_0000_0000_0000_0000_0000_3f80,
    148'h2_3f81_3b80_0000_0000_0000_0000_0000_0000_3f82,
    148'h2_7f80_ff80_0000_0000_0000_0000_0000_0000_7fc0,
    148'h2_7f80_3f80_0000_0000_0000_0000_0000_0000_7f80,
    148'h2_ff80_ff80_0000_0000_0000_0000_0000_0000_ff80,
    148'h2_7fc1_3f80_0000_0000_0000_0000_0000_0000_7fc0,
    148'h2_3f80_ffff_0000_0000_0000_0000_0000_0000_7fc0,
    148'h1_7f81_0000_0000_0000_0000_0000_0000_0000_7fc0,
    148'h1_ffc0_0000_0000_0000_0000_0000_0000_0000_7fc0,
    148'h1_0001_0000_0000_0000_0000_0000_0000_0000_0000,
    148'h1_8071_0000_0000_0000_0000_0000_0000_0000_8000,
    148'h1_8000_0000_0000_0000_0000_0000_0000_0000_8000,
    148'h1_c2f7_0000_0000_0000_0000_0000_0000_0000_c2f7,
    148'h2_8000_8000_0000_0000_0000_0000_0000_0000_8000,
    148'h2_0000_8000_0000_0000_0000_0000_0000_0000_0000,
    148'h2_8000_0000_0000_0000_0000_0000_0000_0000_0000,
    148'h2_3f80_bf80_0000_0000_0000_0000_0000_0000_0000,
    148'h2_8001_8040_0000_0000_0000_0000_0000_0000_8000,
    148'h2_7f7f_7f7f_0000_0000_0000_0000_0000_0000_7f80,
    148'h3_7f7f_7f7f_ff7f_0000_0000_0000_0000_0000_7f80,
    148'h2_7f7f_7a80_0000_0000_0000_0000_0000_0000_7f7f,
    148'h2_7f7f_7b00_0000_0000_0000_0000_0000_0000_7f80,
    148'h2_0080_8000_0000_0000_0000_0000_0000_0000_0080,
    148'h2_00c0_8080_0000_0000_0000_0000_0000_0000_0000,
    148'h2_80c0_0080_0000_0000_0000_0000_0000_0000_8000,
    148'h2_0081_8080_0000_0000_0000_0000_0000_0000_0000,
    148'h3_4b80_3f80_cb80_0000_0000_0000_0000_0000_0000,
    148'h3_4b80_cb80_3f80_0000_0000_0000_0000_0000_3f80,
    148'h4_3f80_3f80_3f80_3f80_0000_0000_0000_0000_4080,
    148'h4_7f80_3f80_ff80_3f80_0000_0000_0000_0000_7fc0
  };

  function automatic void load_vectors();
    int handle;
    int loaded;
    vector_t v;

    for (int i = 0; i < DIRECTED_COUNT; i++) begin
      v.count = int'(DIRECTED_VECTORS[i][147:144]);
      for (int k = 0; k < 8; k++) v.terms[k] = DIRECTED_VECTORS[i][143 - 16 * k -: 16];
      v.result = DIRECTED_VECTORS[i][15:0];
      v.known  = 1;
      vectors.push_back(v);
    end

    // vectors from the reference model, when it has written them
    handle = $fopen("tests/cases/fp_cases.hex", "r");
    loaded = 0;
    if (handle != 0) begin
      $fclose(handle);
      for (int i = 0; i < FILE_VECTORS; i++) file_vectors[i] = '0;
      $readmemh("tests/cases/fp_cases.hex", file_vectors);
      for (int i = 0; i < FILE_VECTORS; i++) begin
        if ($isunknown(file_vectors[i]) || file_vectors[i][147:144] == 0 || file_vectors[i][147:144] > 8) break;
        v.count = int'(file_vectors[i][147:144]);
        for (int k = 0; k < 8; k++) v.terms[k] = file_vectors[i][143 - 16 * k -: 16];
        v.result = file_vectors[i][15:0];
        v.known  = 1;
        vectors.push_back(v);
        loaded++;
      end
    end
    $display("BENCH fp vectors: %0d from tests/cases/fp_cases.hex", loaded);

    // random vectors, checked against the bench's own model only
    for (int i = 0; i < 256; i++) begin
      v.count = 1 + i % 8;
      for (int k = 0; k < 8; k++) v.terms[k] = (k < v.count) ? random_value(DATA_WIDE) : 16'd0;
      v.result = '0;
      v.known  = 0;
      vectors.push_back(v);
    end

    // the bench's model must agree with every vector that states its result
    foreach (vectors[i]) begin
      if (vectors[i].known && reduce_chain(vectors[i].terms, vectors[i].count) !== vectors[i].result) begin
        fail($sformatf("bench model gives %04h for fp vector %0d, which expects %04h", 
                       reduce_chain(vectors[i].terms, vectors[i].count), i, vectors[i].result));
      end
    end
  endfunction

  // Contributions go rank by rank, each rank only after the one before has had
  // every flit taken, so the acceptance order is forced to rank 0, 1, 2 and so on.
  task automatic ordered_batch(input int count);
    int members[$];
    int round_start;
    int total;
    int chunks;
    foreach (vectors[i]) if (vectors[i].count == count) members.push_back(i);
    if (members.size() == 0) return;
    configure(0, 8'((1 << count) - 1), 0, 0, 8);
    round_start = 0;
    while (round_start < members.size()) begin
      total  = members.size() - round_start;
      if (total > 1024) total = 1024;
      chunks = (total + 31) / 32;
      for (int k = 0; k < count; k++) begin
        for (int c = 0; c < chunks; c++) begin
          int in_chunk;
          int length;
          in_chunk = total - 32 * c;
          if (in_chunk > 32) in_chunk = 32;
          length = (in_chunk + 1) / 2;
          for (int i = 0; i < length; i++) begin
            for (int j = 0; j < 2; j++) begin
              int e;
              e = 32 * c + 2 * i + j;
              if (e >= total) e = 0;
              traffic.payload[i][16*j +: 16] = vectors[members[round_start + e]].terms[k];
            end
          end
          traffic.send_contribution(k, 0, c, length);
          if (k == 0) begin
            traffic.last_record.order_fixed = 1;
            for (int o = 0; o < 8; o++) traffic.last_record.order_expected[o] = o;
            for (int i = 0; i < length; i++) begin
              for (int j = 0; j < 2; j++) begin
                int e;
                e = 32 * c + 2 * i + j;
                if (e >= total) e = 0;
                traffic.last_record.vector_known[i][j]  = vectors[members[round_start + e]].known;
                traffic.last_record.vector_result[i][j] = vectors[members[round_start + e]].result;
              end
            end
          end
        end
        wait_link_home(k, 10);
      end
      wait_quiet();
      round_start += total;
    end
  endtask

  task automatic test_fp();
    reset_dut(RESET_MIN_PULSE);
    wait_reset_done();
    load_vectors();
    for (int count = 1; count <= 8; count++) ordered_batch(count);

    // a shard whose group holds its source alone is taken and freed at last
    configure(0, 8'h00, 0, 0, 0);
    configure(2, 8'h10, 1, 3, 1);
    traffic.fill_payload(3, DATA_WIDE);
    traffic.send_shard(4, 2, 1, 3);
    wait_quiet();
    step(10);
    if (mgmt_idle !== 1'b1) fail("slot of a shard with no targets still held");
    configure(2, 8'h30, 1, 3, 1);
    traffic.fill_payload(3, DATA_WIDE);
    traffic.send_shard(4, 2, 1, 3);
    drain(0);
  endtask

  // ---------------------------------------------------------------- protocol model traces
  // The traces that the Murphi models found with one hold or bypass removed,
  // replayed with every rule in place. Edges are those at which the block
  // samples each first flit. Group 4 reduces ranks 0 and 1, group 5 gathers
  // them, and group 6 reduces rank 0 alone.
  function automatic void contribute_at(input int rank, input int chunk, input int length, input longint at);
    traffic.fill_payload(length, DATA_ORDER);
    traffic.send_contribution(rank, 4, chunk, length, at);
  endfunction

  function automatic void force_order(input int first_rank, input int second_rank);
    traffic.last_record.order_fixed       = 1;
    traffic.last_record.order_expected[0] = first_rank;
    traffic.last_record.order_expected[1] = second_rank;
  endfunction

  task automatic model_traces_pipeline();
    longint t;
    restart();
    configure(4, 8'h03, 0, 0, 4);
    configure(5, 8'h03, 1, 4, 4);
    traffic.flit_gap = 2;
    for (int index = 0; index < 10; index++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        t = cycle + 4;
        case (index)

          // first flit one edge behind a claim, rows at the link's rate
          9: begin
            contribute_at(1, bank + 12, 2, t);
            contribute_at(0, bank + 12, 2, t + 1);
            force_order(1, 0);
          end

          // two sources' shards for one slot at one edge
          8: begin
            for (int rank = 0; rank < 2; rank++) begin
              traffic.fill_payload(2, DATA_NORMAL);
              traffic.send_shard(rank, 5, bank + 4 * (bank % 2), 2, t);
            end
          end

          // window at two cycles, and the round-stage bypass at three
          0, 1: begin
            contribute_at(1, bank + 4, 1, t);
            contribute_at(0, bank + 4, 1, t + 2 + index);
            force_order(1, 0);
          end

          // last write-back bypass: rank 0 four cycles after rank 1's row 0
          2: begin
            contribute_at(1, bank + 8, 2, t);
            contribute_at(0, bank + 8, 2, t + 4);
            force_order(1, 0);
          end

          // a shard write that meets a reduce write-back on one SRAM
          3: begin
            contribute_at(1, bank, 2, t);
            traffic.fill_payload(2, DATA_NORMAL);
            traffic.send_shard(1, 5, bank, 2, t + 4);
            contribute_at(0, bank, 2, t + 12);
            force_order(1, 0);
          end

          // eligibility refresh: rank 0 waits for rank 1's late last row
          4: begin
            contribute_at(1, bank + 12, 2, t);
            traffic.tx_queue[1][traffic.tx_queue[1].size()-1].gap = 12;
            contribute_at(0, bank + 12, 2, t + 1);
            force_order(1, 0);
          end

          // window ageing: rank 1's contribution and shard before rank 0's
          5: begin
            contribute_at(1, bank + 4, 2, t);
            traffic.fill_payload(2, DATA_NORMAL);
            traffic.send_shard(1, 5, bank + 4, 2, t + 4);
            contribute_at(0, bank + 4, 2, t + 8);
            force_order(1, 0);
          end

          // a pull of a missed shard row against the read of a joining reduce
          // row in the same bank, at several offsets
          6, 7: begin
            ds_mode[0] = DS_HOLD;
            for (int k = 0; k < EG_CREDITS; k++) begin
              traffic.fill_payload(1, DATA_NORMAL);
              traffic.send_shard(1, 5, 4 * k % 16 + (bank + 1) % 4, 1);
            end
            wait_tx_empty();
            step(30);
            traffic.fill_payload(4, DATA_NORMAL);
            traffic.send_shard(1, 5, bank + 8, 4);
            wait_tx_empty();
            step(10);
            t = cycle + 4;
            contribute_at(1, bank, 4, t);
            contribute_at(0, bank, 4, t + 8);
            force_order(1, 0);
            while (cycle < t + 9 + 2 * (index - 6) + bank) step(1);
            ds_mode[0] = DS_PROMPT;
          end
        endcase
        wait_quiet();
      end
    end
    traffic.flit_gap = 0;
    drain(0);
  endtask

  task automatic model_traces_slots();
    restart();
    configure(4, 8'h03, 0, 0, 4);
    configure(5, 8'h03, 1, 4, 4);
    configure(6, 8'h01, 0, 8, 4);
    for (int index = 0; index < 5; index++) begin
      case (index)

        // rank 0 one collective ahead of rank 1
        0: begin
          for (int c = 0; c < 2; c++) contribute_at(0, c, 2, 0);
          contribute_at(0, 0, 2, 0);
          step(40);
          for (int c = 0; c < 2; c++) contribute_at(1, c, 2, 0);
          contribute_at(1, 0, 2, 0);
          contribute_at(1, 1, 2, 0);
          contribute_at(0, 1, 2, 0);
        end

        // a shard source one collective ahead of its target
        1: begin
          ds_mode[1] = DS_HOLD;
          for (int k = 0; k < 2; k++) begin
            traffic.fill_payload(14, DATA_NORMAL);
            traffic.send_shard(0, 5, 2, 14);
          end
          step(80);
          ds_mode[1] = DS_PROMPT;
        end

        // a single-rank result held until its trailer has left
        2: begin
          ds_mode[0] = DS_HOLD;
          for (int k = 0; k < 3; k++) begin
            traffic.fill_payload(5, DATA_NORMAL);
            traffic.send_contribution(0, 6, k == 1 ? 1 : 0, 5);
          end
          step(60);
          ds_mode[0] = DS_PROMPT;
        end

        // a shard reaches the other rank only, and its slot is freed
        3: begin
          traffic.fill_payload(2, DATA_NORMAL);
          traffic.send_shard(1, 5, 3, 2);
          traffic.fill_payload(2, DATA_NORMAL);
          traffic.send_shard(0, 5, 7, 2);
          wait_quiet();
          step(8);
          if (mgmt_idle !== 1'b1) fail("slot of a shard served to its one target still held");
          traffic.fill_payload(2, DATA_NORMAL);
          traffic.send_shard(1, 5, 3, 2);
        end

        // ownership released at last: both ranks complete chunk 0
        default: begin
          contribute_at(0, 0, 3, 0);
          contribute_at(1, 0, 3, 0);
        end
      endcase
      wait_quiet();
    end
    drain(0);
  endtask

  // Traces of the egress order. Group 4 reduces ranks 0 and 1, group 6
  // reduces rank 0 alone and group 5 gathers both, so chunk 0 of groups 4 and
  // 6 and chunks 0, 4 and 8 of group 5 lie in bank 0, and every result goes
  // to port 0. Each trace is shifted by a few edges around the model's
  // timing.
  task automatic model_traces_egress();
    longint t;
    int     order[3];
    restart();
    configure(4, 8'h03, 0, 0, 4);
    configure(5, 8'h03, 1, 4, 4);
    configure(6, 8'h01, 0, 8, 4);

    // Rank 1 claims A before B is claimed, complete, and rank 0 sends the
    // next B before its A. Port 0 must send B, the next B, then A.
    for (int shift = 0; shift < 4; shift++) begin
      start_case($sformatf("egress order by readiness, rank 0 %0d edges late", shift));
      t = cycle + 4;
      traffic.fill_payload(2, DATA_ORDER);
      traffic.send_contribution(1, 4, 0, 2, t);
      traffic.tx_queue[1][traffic.tx_queue[1].size()-1].gap = 4;
      order[2] = traffic.last_record.id;
      for (int k = 0; k < 2; k++) begin
        traffic.fill_payload(2, DATA_ORDER);
        traffic.send_contribution(0, 6, 0, 2, t + 1 + shift + 6 * k);
        if (k == 0) traffic.tx_queue[0][traffic.tx_queue[0].size()-1].gap = 3;
        order[k] = traffic.last_record.id;
      end
      traffic.fill_payload(2, DATA_ORDER);
      traffic.send_contribution(0, 4, 0, 2);
      force_order(1, 0);
      for (int k = 0; k < 3; k++) expect_order[0].push_back(order[k]);
      wait_quiet(400);
      if (expect_order[0].size() != 0) fail("link 0: results expected in order of readiness were not all seen");
      expect_order[0].delete();
      end_case();
    end

    // Port 1 holds shard A without credits and takes shard B, which starts a
    // search of bank 0. Shard C is announced one to six edges after the take,
    // so once in the cycle of the empty search result, with both windows in
    // use. Port 1 must send A, B and C once credits return.
    for (int spacing = 1; spacing <= 6; spacing++) begin
      start_case($sformatf("announcement in a search result cycle, %0d edges after the take", spacing));
      ds_mode[1] = DS_HOLD;
      traffic.fill_payload(16, DATA_NORMAL);
      traffic.send_shard(0, 5, 0, 16);
      order[0] = traffic.last_record.id;
      while (ds_outstanding[1] < EG_CREDITS) step(1);
      wait_link_home(0, 4);
      t = cycle + 3;
      for (int k = 1; k < 3; k++) begin
        traffic.fill_payload(1, DATA_NORMAL);
        traffic.send_shard(0, 5, 4 * k, 1, k == 1 ? t : t + spacing);
        order[k] = traffic.last_record.id;
      end
      for (int k = 0; k < 3; k++) expect_order[1].push_back(order[k]);
      step(40);
      ds_mode[1] = DS_PROMPT;
      wait_quiet(400);
      if (expect_order[1].size() != 0) fail("link 1: shards expected in order of readiness were not all seen");
      expect_order[1].delete();
      end_case();
    end

    // Rank 1 completes A an edge before rank 0 claims B, so port 0 takes A
    // and B at consecutive edges, and the search started by the take of A
    // runs while the take of B reaches the bank. Each result and trailer
    // must be sent once, A first.
    for (int shift = 0; shift < 6; shift++) begin
      start_case($sformatf("search during a take, B sampled %0d edges after rank 0's A", 4 + shift));
      t = cycle + 4;
      traffic.fill_payload(2, DATA_ORDER);
      traffic.send_contribution(0, 4, 0, 2, t);
      traffic.tx_queue[0][traffic.tx_queue[0].size()-1].gap = 3;
      order[0] = traffic.last_record.id;
      traffic.fill_payload(2, DATA_ORDER);
      traffic.send_contribution(0, 6, 0, 2, t + 4 + shift);
      traffic.tx_queue[0][traffic.tx_queue[0].size()-1].gap = 4;
      order[1] = traffic.last_record.id;
      traffic.fill_payload(2, DATA_ORDER);
      traffic.send_contribution(1, 4, 0, 2, t + 4);
      traffic.tx_queue[1][traffic.tx_queue[1].size()-1].gap = 3;
      force_order(0, 1);
      for (int k = 0; k < 2; k++) expect_order[0].push_back(order[k]);
      wait_quiet(400);
      if (expect_order[0].size() != 0) fail("link 0: results expected in order of readiness were not all seen");
      expect_order[0].delete();
      end_case();
    end
    drain(0);
  endtask

  // ---------------------------------------------------------------- packed shard rows
  // Sets the edges between the last flits queued on a link: a flit 2k+1 follows
  // flit 2k, its row partner, after pair_gap edges, and flit 2k follows flit 2k-1
  // after row_gap edges.
  function automatic void shape_gaps(input int link, input int flits, input int pair_gap, input int row_gap);
    int first;
    first = traffic.tx_queue[link].size() - flits;
    for (int i = 1; i < flits; i++) traffic.tx_queue[link][first + i].gap = (i % 2) ? pair_gap : row_gap;
  endfunction

  // Port 2 is held on two 16-flit shards while a short shard for it is written,
  // and is let go at a sweep of edges around that shard's writes, so that it
  // reaches the short shard's slot before, between and after its half-row
  // writes. The other ports take the short shard as it is written. Shards of
  // one, two, three and five flits end by last, and shards of one and three
  // flits end by an error, which must still complete at every port.
  task automatic packed_rows_late_join();
    int lengths[4];
    lengths = '{1, 2, 3, 5};
    restart();
    configure(8, 8'hFF, 1, 0, 8);
    for (int trial = 0; trial < 6 * 3 * 17; trial++) begin
      int     kind;
      int     length;
      int     pair_gap;
      int     delay;
      int     chunk;
      longint at;
      kind   = trial % 6;
      pair_gap = 1 + (trial / 6) % 3;
      delay  = 2 * (trial / 18);
      length = kind < 4 ? lengths[kind] : (kind == 4 ? 1 : 3);
      chunk  = 8 + trial % 4 + 4 * ((trial / 4) % 4);

      ds_mode[2] = DS_HOLD;
      traffic.fill_payload(16, DATA_NORMAL);
      traffic.send_shard(7, 8, 28 + trial % 4, 16);
      traffic.fill_payload(16, DATA_NORMAL);
      traffic.send_shard(6, 8, 24 + (trial + 1) % 4, 16);
      while (ds_outstanding[2] < EG_CREDITS) step(1);
      step(2);
      ds_mode[2] = DS_PROMPT;

      at = cycle + 1 + delay;
      traffic.fill_payload(length, DATA_NORMAL);
      traffic.send_shard(1, 8, chunk, length, at);
      shape_gaps(1, length, pair_gap, 2);
      if (kind >= 4) begin
        traffic.last_record.truncated = 1;
        traffic.tx_queue[1][traffic.tx_queue[1].size()-1].side = make_side(OP_SHARD, 8, 1, chunk, 1'b0);
        traffic.send_raw(1, make_side(OP_SHARD, 8, 1, chunk + 1, 1'b1), 32'h4040_C0C0, 0, 1);
        traffic.tx_queue[1][traffic.tx_queue[1].size()-1].gap = pair_gap;
      end
      wait_quiet();
    end
    drain(1);
  endtask

  // ---------------------------------------------------------------- write-through against pull answers
  // Port 2 is held on two 16-flit shards of link 6 while a third is written
  // in bank 0, and then let go, so that it pulls all of that shard's rows
  // from both SRAMs of bank 0. Link 0 writes a 16-flit shard for the idle
  // port 1 into bank 0, one flit every other cycle, from a sweep of edges, so
  // that its half-row writes meet port 2's pull answers on lane 0 and lane 1.
  // Port 1 must take every flit by write-through within the bound.
  task automatic write_through_against_pulls();
    restart();
    configure(9, 8'h44, 1, 0, 4);
    configure(10, 8'h03, 1, 4, 4);
    for (int offset = 0; offset < 32; offset++) begin
      longint released;
      ds_mode[2] = DS_HOLD;
      for (int k = 0; k < 3; k++) begin
        traffic.fill_payload(16, DATA_NORMAL);
        traffic.send_shard(6, 9, k < 2 ? k + 1 : 4 * (offset % 4), 16);
      end
      wait_link_home(6, 4);
      start_case($sformatf("N3 write-through of link 0 from %0d edges after port 2 is let go", 8 + offset));
      released = cycle;
      ds_mode[2] = DS_PROMPT;
      traffic.flit_gap      = 2;
      traffic.latency_bound = GATHER_PORT_BOUND;
      traffic.fill_payload(16, DATA_NORMAL);
      traffic.send_shard(0, 10, 4 * ((offset + 1) % 4), 16, released + 8 + offset);
      traffic.flit_gap      = 0;
      traffic.latency_bound = 0;
      wait_quiet();
      end_case();
    end
    drain(0);
  endtask

  // ---------------------------------------------------------------- shard write against two write-back streams
  // Ranks 0 and 1 start 4-flit reduce chunks in bank 0 one edge apart, so rows
  // of SRAM 0 are granted at consecutive edges and their write-backs land at
  // consecutive edges. Link 2 starts a 4-flit shard in that bank at a sweep of
  // edges. Its writes to SRAM 0 must wait until no write-back lands at the
  // edge after their grant, and every row of all three chunks must arrive
  // intact. Each rank then completes the other rank's chunk.
  task automatic shard_against_write_backs();
    restart();
    configure(11, 8'h03, 0, 0, 4);
    configure(12, 8'h24, 1, 4, 4);
    traffic.flit_gap = 2;
    for (int offset = 0; offset < 16; offset++) begin
      longint at;
      int     chunk_x;
      int     chunk_y;
      chunk_x = 4 * (offset % 4);
      chunk_y = 4 * ((offset + 1) % 4);
      start_case($sformatf("N10 shard %0d edges after two reduce streams in bank 0", offset));
      at = cycle + 3;
      traffic.fill_payload(4, DATA_ORDER);
      traffic.send_contribution(0, 11, chunk_x, 4, at);
      traffic.fill_payload(4, DATA_ORDER);
      traffic.send_contribution(1, 11, chunk_y, 4, at + 1);
      traffic.fill_payload(4, DATA_NORMAL);
      traffic.send_shard(2, 12, chunk_x, 4, at + offset);
      traffic.fill_payload(4, DATA_ORDER);
      traffic.send_contribution(1, 11, chunk_x, 4);
      force_order(0, 1);
      traffic.fill_payload(4, DATA_ORDER);
      traffic.send_contribution(0, 11, chunk_y, 4);
      force_order(1, 0);
      wait_quiet();
      end_case();
    end
    traffic.flit_gap = 0;
    drain(0);
  endtask

  // ---------------------------------------------------------------- odd-length shards after reset
  // A 16-flit shard of link 5 fills a slot's rows for port 2, and after a
  // reset shards of one, three and five flits reuse that slot. The SRAM keeps
  // its contents through the reset, so the high half of the last row holds a
  // flit of the old shard. Port 2 takes the new shard by write-through, or is
  // held on two shards of link 6 and pulls it, alone or while port 6, held in
  // the same way, pulls a 16-flit shard of link 7 from the same SRAMs, let go
  // up to three cycles before or after port 2. Port 2 must send exactly the
  // new flits, and never the old high half.
  task automatic odd_shards_after_reset();
    int lengths[3];
    lengths = '{3, 1, 5};
    for (int index = 0; index < 27; index++) begin
      int length;
      int mode;
      length = lengths[index % 3];
      mode   = index / 3;
      restart();
      configure(14, 8'h24, 1, 5, 1);
      traffic.fill_payload(16, DATA_NORMAL);
      traffic.send_shard(5, 14, 0, 16);
      wait_quiet();
      restart();
      configure(12, 8'h44, 1, 3, 1);
      configure(13, 8'hC0, 1, 4, 1);
      configure(14, 8'h24, 1, 5, 1);
      if (mode == 0) start_case($sformatf("N14 %0d-flit shard after reset over a 16-flit one, written through", length));
      else if (mode == 1) start_case($sformatf("N14 %0d-flit shard after reset over a 16-flit one, pulled", length));
      else start_case($sformatf("N14 %0d-flit shard after reset over a 16-flit one, pulled beside port 6 let go %0d cycles later",
                                length, mode - 5));
      if (mode > 0) begin
        ds_mode[2] = DS_HOLD;
        for (int k = 1; k < 3; k++) begin
          traffic.fill_payload(16, DATA_NORMAL);
          traffic.send_shard(6, 12, k, 16);
        end
      end
      if (mode > 1) begin
        ds_mode[6] = DS_HOLD;
        for (int k = 1; k < 4; k++) begin
          traffic.fill_payload(16, DATA_NORMAL);
          traffic.send_shard(7, 13, k % 3, 16);
        end
      end
      traffic.fill_payload(length, DATA_NORMAL);
      traffic.send_shard(5, 14, 0, length);
      wait_link_home(6, 0);
      wait_link_home(7, 0);
      wait_link_home(5, 10);
      if (mode > 1 && mode < 5) begin
        ds_mode[6] = DS_PROMPT;
        step(5 - mode);
      end
      ds_mode[2] = DS_PROMPT;
      if (mode >= 5) begin
        step(mode - 5);
        ds_mode[6] = DS_PROMPT;
      end
      wait_quiet();
      end_case();
    end
    drain(0);
  endtask

  // ---------------------------------------------------------------- hazard
  // Two or three ranks on one chunk start 0 to 5 cycles apart, so dependent rows
  // meet the window and both forwarding distances, and shards share the banks.
  task automatic test_hazard();
    logic [7:0] masks[3];
    int         trials[3];
    int         shards;
    masks  = '{8'h07, 8'h18, 8'hE0};
    trials = '{70, 70, 70};
    shards = 0;
    reset_dut(RESET_MIN_PULSE);
    wait_reset_done();
    model_traces_pipeline();
    restart();
    configure(0, masks[0], 0, 0, 4);
    configure(1, masks[1], 0, 4, 4);
    configure(2, masks[2], 0, 8, 4);
    configure(3, 8'hFF, 1, 12, 4);
    while (trials[0] + trials[1] + trials[2] != 0) begin
      for (int g = 0; g < 3; g++) begin
        bit ready;
        ready = (trials[g] != 0);
        for (int p = 0; p < link_count; p++) if (masks[g][p] && traffic.tx_queue[p].size() != 0) ready = 0;
        if (ready) begin
          int     ranks[$];
          int     chunk;
          int     length;
          longint at;
          int     pick;
          for (int p = 0; p < link_count; p++) if (masks[g][p]) ranks.push_back(p);
          ranks.shuffle();
          chunk  = $urandom_range(15);
          pick   = $urandom_range(99);
          length = pick < 45 ? 1 : (pick < 90 ? 2 : $urandom_range(5, 3));
          at     = cycle + 2 + $urandom_range(3);
          foreach (ranks[i]) begin
            traffic.fill_payload(length, $urandom_range(1) ? DATA_ORDER : DATA_CLOSE);
            traffic.send_contribution(ranks[i], g, chunk, length, at);
            at = at + $urandom_range(5);
          end
          trials[g]--;
        end
      end
      if ($urandom_range(99) < 6) begin
        int     source;
        int     chunk;
        longint at;
        source = $urandom_range(7);
        chunk  = $urandom_range(15);
        at     = cycle + 3;
        traffic.fill_payload($urandom_range(4, 1), DATA_WIDE);
        traffic.send_shard(source, 3, chunk, $urandom_range(4, 1), at);
        shards++;
        if ($urandom_range(3) == 0) begin
          traffic.fill_payload(2, DATA_WIDE);
          traffic.send_shard((source + 1 + $urandom_range(6)) % LINKS, 3, chunk, 2, at);
          shards++;
        end
      end
      step(1);
    end
    drain(0);
    $display("BENCH hazard: %0d reduce chunks, %0d shards", results_checked, shards);
    packed_rows_late_join();
    write_through_against_pulls();
    shard_against_write_backs();
    odd_shards_after_reset();
    slow_shard_beside_full_slot();
  endtask

  // ---------------------------------------------------------------- pulls beside a full slot
  // Slot 15 of bank 0 holds a written 16-flit shard for a link that returns
  // no credits, while a slow shard is written into slot 0 of the bank. Port 3
  // must send each flit of that shard only once it is written.
  task automatic slow_shard_beside_full_slot();
    restart();
    configure(8, 8'h03, 1, 15, 1);
    configure(9, 8'h0C, 1, 0, 1);
    start_case("a slow shard in bank 0 beside a written 16-flit shard in slot 15");
    ds_mode[1] = DS_HOLD;
    traffic.fill_payload(16, DATA_NORMAL);
    traffic.send_shard(0, 8, 0, 16);
    while (ds_outstanding[1] < EG_CREDITS) step(1);
    wait_link_home(0, 20);
    traffic.flit_gap = 12;
    traffic.fill_payload(6, DATA_NORMAL);
    traffic.send_shard(2, 9, 0, 6);
    traffic.flit_gap = 0;
    wait_link_home(2, 40);
    drain(0);
    end_case();
  endtask

  // ---------------------------------------------------------------- order of readiness
  // Port 4 is a target of one-flit shards from links 1, 5 and 6 and the
  // destination of one-flit results of ranks 2 and 3, whose first
  // contribution is absorbed before. With no other traffic each chunk is
  // ready four edges after its first flit (the final's for a result), and the
  // port must send them in that order, the lower bank first at one edge. A
  // shard announced in a bank in the cycle in which the port's take of an
  // older shard there reaches the bank is known to the port, so a later chunk
  // of another bank must not overtake it.
  task automatic readiness_case(input string name, input int kinds[3], input int banks[3], input int starts[3],
                                input int count);
    longint at;
    int     links[3];
    int     order[3];
    links = '{1, 5, 6};
    start_case($sformatf("N9 %s", name));
    for (int k = 0; k < count; k++) begin
      if (kinds[k] == 1) begin
        traffic.fill_payload(1, DATA_NORMAL);
        traffic.send_contribution(2, 5, 16 + banks[k], 1);
      end
    end
    wait_link_home(2, 20);
    at = cycle + 3;
    for (int k = 0; k < count; k++) begin
      traffic.fill_payload(1, DATA_NORMAL);
      if (kinds[k] == 1) traffic.send_contribution(3, 5, 16 + banks[k], 1, at + starts[k]);
      else traffic.send_shard(links[k], 2 + k, banks[k], 1, at + starts[k]);
      order[k] = traffic.last_record.id;
    end

    // ready edge, then bank
    for (int k = 0; k < count; k++) begin
      int best;
      best = -1;
      for (int j = 0; j < count; j++) begin
        bit placed;
        placed = 0;
        foreach (expect_order[4][i]) if (expect_order[4][i] == order[j]) placed = 1;
        if (placed) continue;
        if (best < 0 || starts[j] < starts[best] || (starts[j] == starts[best] && banks[j] < banks[best])) best = j;
      end
      expect_order[4].push_back(order[best]);
    end
    wait_quiet(300);
    if (expect_order[4].size() != 0) fail($sformatf("link 4: %s: chunks expected in order were not all seen", name));
    expect_order[4].delete();
    step(4);
    end_case();
  endtask

  task automatic readiness_order();
    restart();
    configure(2, 8'h12, 1, 0, 2);
    configure(3, 8'h30, 1, 2, 2);
    configure(4, 8'h50, 1, 4, 2);
    configure(5, 8'h0C, 0, 6, 5);
    for (int round = 0; round < 2; round++) begin
      readiness_case("shard in bank 1, result in bank 0 one edge later", '{0, 1, 0}, '{1, 0, 0}, '{0, 1, 0}, 2);
      readiness_case("shard in bank 1, result in bank 0 at one edge", '{0, 1, 0}, '{1, 0, 0}, '{0, 0, 0}, 2);
      readiness_case("shard in bank 0, result in bank 1 at one edge", '{0, 1, 0}, '{0, 1, 0}, '{0, 0, 0}, 2);
      readiness_case("result in bank 0, shard in bank 1 one edge later", '{1, 0, 0}, '{0, 1, 0}, '{0, 1, 0}, 2);
      readiness_case("result in bank 2, shard in bank 3 one edge later", '{1, 0, 0}, '{2, 3, 0}, '{0, 1, 0}, 2);
      for (int first = 1; first <= 2; first++) begin
        for (int second = first + 1; second <= first + 2; second++) begin
          readiness_case($sformatf("shards in bank 1 at 0 and %0d, and in bank 0 at %0d", first, second), '{0, 0, 0},
                         '{1, 1, 0}, '{0, first, second}, 3);
          readiness_case($sformatf("shards in bank 2 at 0 and %0d, and in bank 1 at %0d", first, second), '{0, 0, 0},
                         '{2, 2, 1}, '{0, first, second}, 3);
        end
      end
    end
    drain(0);
  endtask

  // ---------------------------------------------------------------- reuse
  task automatic test_reuse();
    int order[$];
    int lengths[4];
    reset_dut(RESET_MIN_PULSE);
    wait_reset_done();
    model_traces_slots();
    model_traces_egress();
    restart();

    // back-to-back collectives in lockstep on one slot per bank
    configure(0, 8'hFF, 0, 0, 1);
    configure(1, 8'hFF, 1, 1, 1);
    for (int collective = 0; collective < 4; collective++) begin
      for (int r = 0; r < link_count; r++) begin
        for (int c = 0; c < 4; c++) begin
          traffic.fill_payload(4, DATA_ORDER);
          traffic.send_contribution(r, 0, c, 4);
        end
      end
      for (int c = 0; c < 4; c++) begin
        traffic.fill_payload(4, DATA_NORMAL);
        traffic.send_shard((4 * collective + c) % 8, 1, c, 4);
      end
    end
    drain(0);

    // rank 3 a whole collective behind, and a shard source a round ahead of a
    // starved target
    configure(1, 8'h0F, 1, 2, 1);
    configure(0, 8'h0F, 0, 0, 2);
    ds_mode[2] = DS_HOLD;
    for (int collective = 0; collective < 2; collective++) begin
      traffic.fill_payload(4, DATA_NORMAL);
      traffic.send_shard(0, 1, 1, 4);
    end
    for (int collective = 0; collective < 2; collective++) begin
      for (int r = 0; r < 3; r++) begin
        for (int c = 0; c < 8; c++) begin
          traffic.fill_payload(2, DATA_ORDER);
          traffic.send_contribution(r, 0, c, 2);
        end
      end
    end
    step(200);
    for (int collective = 0; collective < 2; collective++) begin
      for (int c = 0; c < 8; c++) begin
        traffic.fill_payload(2, DATA_ORDER);
        traffic.send_contribution(3, 0, c, 2);
      end
    end
    step(100);
    ds_mode[2] = DS_PROMPT;
    drain(0);

    // crossed orders at the smallest slot count that holds the chunks
    configure(0, 8'hFF, 0, 0, 1);
    configure(1, 8'hFF, 1, 1, 2);
    for (int collective = 0; collective < 3; collective++) begin
      int sources[8];
      for (int c = 0; c < 4; c++) lengths[c] = $urandom_range(16, 1);
      for (int c = 0; c < 8; c++) sources[c] = $urandom_range(7);
      for (int r = 0; r < link_count; r++) begin
        order = '{0, 1, 2, 3};
        order.shuffle();
        foreach (order[i]) begin
          traffic.fill_payload(lengths[order[i]], DATA_ORDER);
          traffic.send_contribution(r, 0, order[i], lengths[order[i]]);
        end
        for (int c = 7; c >= 0; c--) begin
          if (sources[(c + r) % 8] == r) begin
            traffic.fill_payload(3, DATA_NORMAL);
            traffic.send_shard(r, 1, (c + r) % 8, 3);
          end
        end
      end
    end
    drain(0);

    // two groups' finals for one port at once
    configure(1, 8'h0C, 0, 4, 4);
    configure(0, 8'h03, 0, 0, 4);
    for (int trial = 0; trial < 8; trial++) begin
      int     dest;
      int     chunk_a;
      int     chunk_b;
      int     length;
      longint at;
      dest    = $urandom_range(3);
      chunk_a = 4 * dest + $urandom_range(3);
      chunk_b = 4 * dest + $urandom_range(3);
      length  = trial < 4 ? 16 : $urandom_range(16, 1);
      at      = cycle + 3;
      for (int r = 0; r < 4; r++) begin
        traffic.fill_payload(length, DATA_ORDER);
        traffic.send_contribution(r, r / 2, r < 2 ? chunk_a : chunk_b, length, at + (r % 2) * $urandom_range(3));
      end
      wait_quiet();
    end
    drain(0);

    // groups 2 and 3 share ranks 0 and 1 and every link takes their collectives
    // in one common order, the second link up to eight cycles behind the first
    configure(2, 8'h03, 0, 8, 1);
    configure(3, 8'h03, 0, 9, 1);
    for (int trial = 0; trial < 8; trial++) begin
      int     groups[6];
      int     chunks[6];
      int     sizes[6];
      int     total;
      int     skew;
      longint at;
      total = trial == 0 ? 3 : 6;
      for (int k = 0; k < 6; k++) begin
        groups[k]   = trial == 0 ? (k < 2 ? 2 : 3) : 2 + $urandom_range(1);
        chunks[k]   = trial == 0 ? 0 : $urandom_range(3);
        sizes[k]    = trial < 4 ? 1 : $urandom_range(3, 1);
      end
      skew = $urandom_range(8, 1);
      at   = cycle + 3;
      for (int r = 0; r < 2; r++) begin
        for (int k = 0; k < total; k++) begin
          traffic.fill_payload(sizes[k], DATA_ORDER);
          traffic.send_contribution(r, groups[k], chunks[k], sizes[k], k > 0 ? 0 : at + (r == trial % 2 ? 0 : skew));
        end
      end
      wait_quiet();
    end
    drain(0);

    // Groups A (ranks 0, 1 and 5) and B (ranks 0, 2 and 5) reduce chunk 0 in
    // bank 0 for port 0. Rank 1 claims A's slot first, while ranks 0 and 5 send
    // B, B and A and rank 2 sends B twice. A's slot can only become ready after
    // B's second collective has taken B's slot, which port 0 must free first.
    for (int trial = 0; trial < 8; trial++) begin
      int     base_a;
      int     base_b;
      int     length;
      longint at;
      base_a = trial % 2 ? 5 : 3;
      base_b = trial % 2 ? 3 : 5;
      length = trial < 2 ? 1 : (trial < 4 ? 16 : $urandom_range(16, 1));
      restart();
      configure(6, 8'h23, 0, base_a, 1);
      configure(7, 8'h25, 0, base_b, 1);
      at = cycle + 3;
      traffic.fill_payload(length, DATA_ORDER);
      traffic.send_contribution(1, 6, 0, length, at);
      for (int k = 0; k < 2; k++) begin
        traffic.fill_payload(length, DATA_ORDER);
        traffic.send_contribution(2, 7, 0, length, at + 4 + $urandom_range(trial));
      end
      for (int r = 0; r < 6; r += 5) begin
        for (int k = 0; k < 3; k++) begin
          traffic.fill_payload(length, DATA_ORDER);
          traffic.send_contribution(r, k < 2 ? 7 : 6, 0, length, k == 0 ? at + 4 + $urandom_range(trial) : 0);
        end
      end
      wait_quiet();
    end
    drain(0);
    readiness_order();
    results_found_by_search();
    round_robin_after_idle();
    waiting_flit_last_entry();
    readiness_during_search();
    search_result_beside_other_bank();
    announcement_during_search();
  endtask

  // ---------------------------------------------------------------- slot announced during a search
  // Port p sends a slow shard F of bank c and holds a one-flit shard N of
  // bank d in its next window while one-flit shards A and X become ready in
  // bank b, so its offer of bank b holds A and X waits behind it. The port
  // takes A as it sends F's last flit, N leaves in the next cycle, and Y
  // becomes ready in bank b at four edges around the take. A Y announced
  // while the port still reads bank b's list is not yet known to it, because
  // X waits for the port there, so X must be sent before Y. Every bank is
  // tried as bank b for every port.
  task automatic announcement_during_search();
    restart();
    for (int trial = 0; trial < LINKS * BANKS * 4; trial++) begin
      longint at;
      int     port;
      int     bank;
      int     offset;
      int     banks[5];
      int     order[5];
      int     lengths[5];
      longint starts[5];
      port   = trial / (BANKS * 4);
      bank   = (trial / 4) % BANKS;
      offset = 1 + trial % 4;
      banks  = '{(bank + 3) % BANKS, (bank + 1) % BANKS, bank, bank, bank};
      if (trial % (BANKS * 4) == 0) begin
        for (int k = 0; k < 5; k++) configure(8 + k, (8'd1 << port) | (8'd1 << ((port + 1 + k) % LINKS)), 1, k, 1);
      end
      start_case($sformatf("port %0d takes a shard of bank %0d, another is sampled %0d edges after its slow shard's end",
                           port, banks[2], offset));

      at      = cycle + 3;
      lengths = '{6, 1, 1, 1, 1};
      starts  = '{at, at + 2, at + 5, at + 7, at + 15 + offset};
      for (int k = 0; k < 5; k++) begin
        traffic.flit_gap = (k == 0) ? 3 : 0;
        traffic.fill_payload(lengths[k], DATA_NORMAL);
        traffic.send_shard((port + 1 + k) % LINKS, 8 + k, banks[k], lengths[k], starts[k]);
        order[k] = traffic.last_record.id;
      end
      traffic.flit_gap = 0;

      for (int k = 0; k < 5; k++) expect_order[port].push_back(order[k]);
      wait_quiet(300);
      if (expect_order[port].size() != 0) begin
        fail($sformatf("link %0d: shards expected in order of readiness were not all seen", port));
      end
      expect_order[port].delete();
      end_case();
    end
    drain(0);
  endtask

  // ---------------------------------------------------------------- results found by a search
  // Port p keeps a slow shard in its current window and a short shard in its
  // next one, and its offer of bank b holds a written shard W, when a
  // one-flit result of a single-rank group for port p is announced in slot s
  // of bank b with no other request in the bank. Only a search after the
  // port takes W can find the result, which must be sent after W. Every slot
  // of every bank is tried, port p being s mod 4.
  task automatic results_found_by_search();
    restart();
    for (int trial = 0; trial < BANKS * 16; trial++) begin
      int     bank;
      int     slot;
      int     port;
      int     base;
      int     free[3];
      int     order[4];
      int     count;
      slot = trial / BANKS;
      bank = trial % BANKS;
      port = slot % 4;
      base = slot - port;
      count = 0;
      for (int f = 0; f < 16 && count < 3; f++) begin
        if (f < base || f > slot) begin
          free[count] = f;
          count++;
        end
      end
      if (bank == 0) begin
        for (int g = 0; g < 4; g++) configure(g, 8'h00, 0, 0, 0);
        for (int g = 0; g < 3; g++) configure(g, (8'd1 << port) | (8'd1 << ((port + 1 + g) % LINKS)), 1, free[g], 1);
        configure(3, 8'd1 << ((port + 4) % LINKS), 0, base, port + 1);
      end
      start_case($sformatf("result for port %0d in slot %0d of bank %0d found by a search", port, slot, bank));
      traffic.flit_gap = 3;
      traffic.fill_payload(16, DATA_NORMAL);
      traffic.send_shard((port + 1) % LINKS, 0, (bank + 3) % BANKS, 16, cycle + 3);
      order[0] = traffic.last_record.id;
      traffic.flit_gap = 0;
      step(4);
      traffic.fill_payload(2, DATA_NORMAL);
      traffic.send_shard((port + 2) % LINKS, 1, (bank + 1) % BANKS, 2);
      order[1] = traffic.last_record.id;
      wait_link_home((port + 2) % LINKS, 4);
      traffic.fill_payload(2, DATA_NORMAL);
      traffic.send_shard((port + 3) % LINKS, 2, bank, 2);
      order[2] = traffic.last_record.id;
      wait_link_home((port + 3) % LINKS, 4);
      traffic.fill_payload(1, DATA_NORMAL);
      traffic.send_contribution((port + 4) % LINKS, 3, 4 * port + bank, 1);
      order[3] = traffic.last_record.id;
      for (int k = 0; k < 4; k++) expect_order[port].push_back(order[k]);
      wait_quiet(400);
      if (expect_order[port].size() != 0) fail($sformatf("link %0d: chunks expected in order were not all seen", port));
      expect_order[port].delete();
      end_case();
    end
    drain(0);
  endtask

  // ---------------------------------------------------------------- round robin across idle cycles
  // Bank 0 grants port g, stays idle, and then sees first flits of two ports
  // sampled at one edge. The port after g in round-robin order is granted
  // first, so its shard is ready an edge earlier and port 2 sends it first.
  task automatic round_robin_after_idle();
    int cases[2][3];
    cases = '{'{2, 0, 5}, '{5, 0, 7}};
    restart();
    configure(6, 8'hA5, 1, 0, 4);
    foreach (cases[i]) begin
      longint at;
      int     order[2];
      start_case($sformatf("bank 0 grants port %0d, idles, then ports %0d and %0d at one edge", cases[i][0],
                           cases[i][1], cases[i][2]));
      traffic.fill_payload(1, DATA_NORMAL);
      traffic.send_shard(cases[i][0], 6, 0, 1);
      wait_quiet(200);
      step(10);

      at = cycle + 3;
      for (int k = 1; k <= 2; k++) begin
        traffic.fill_payload(1, DATA_NORMAL);
        traffic.send_shard(cases[i][k], 6, 4 * k, 1, at);
        order[k - 1] = traffic.last_record.id;
      end
      expect_order[2].push_back(order[1]);
      expect_order[2].push_back(order[0]);
      wait_quiet(300);
      if (expect_order[2].size() != 0) fail("link 2: shards expected in grant order were not all seen");
      expect_order[2].delete();
      step(4);
      end_case();
    end
    drain(0);
  endtask

  // ---------------------------------------------------------------- readiness during a search
  // Port 5 takes a shard of bank 2 as soon as it is ready, and two more
  // shards of that bank become ready in the following cycles, while the port
  // is still reading the bank's list. It must send them in order of
  // readiness, each once. The shards rotate over every slot of the bank.
  task automatic readiness_during_search();
    int bases[6];
    int sources[3];
    bases   = '{0, 3, 6, 9, 12, 13};
    sources = '{0, 6, 7};
    foreach (bases[b]) begin
      restart();
      configure(11, 8'hE1, 1, bases[b], 3);
      for (int rotation = 0; rotation < 2; rotation++) begin
        for (int i = 0; i < 12; i++) begin
          longint at;
          int     order[3];
          int     first;
          int     second;
          first  = 1 + i / 2;
          second = first + 1 + i % 2;
          start_case($sformatf("N9 shards of bank 2 from slot %0d sampled %0d and %0d edges after the one port 5 takes",
                               bases[b], first, second));
          at = cycle + 3;
          for (int k = 0; k < 3; k++) begin
            traffic.fill_payload(k == 0 ? 4 : 2, DATA_NORMAL);
            traffic.send_shard(sources[k], 11, 2 + 4 * ((k + rotation) % 3), k == 0 ? 4 : 2,
                               at + (k == 0 ? 0 : (k == 1 ? first : second)));
            order[k] = traffic.last_record.id;
          end
          for (int k = 0; k < 3; k++) expect_order[5].push_back(order[k]);
          wait_quiet(300);
          if (expect_order[5].size() != 0) fail("link 5: shards expected in order of readiness were not all seen");
          expect_order[5].delete();
          step(4);
          end_case();
        end
      end
    end
    drain(0);
  endtask

  // ---------------------------------------------------------------- search result beside another bank
  // Port 4 sends a slow shard of bank 3 and holds an 8-flit shard of bank 2
  // in its next window while one-flit shards X and A become ready in bank 1,
  // 8 edges apart, and B 8 edges after A in bank 0 or 2. The port takes X,
  // the search after that take is the only way to A, and A must then go
  // before the younger B. Each trial starts 192 cycles after the one before
  // modulo 1,024, so 16 trials place A in every 64-cycle phase of the stamp.
  task automatic search_result_beside_other_bank();
    longint origin;
    restart();
    origin = cycle;
    configure(8, 8'h11, 1, 0, 1);
    configure(9, 8'h12, 1, 1, 1);
    configure(10, 8'h14, 1, 2, 1);
    configure(11, 8'h18, 1, 3, 1);
    configure(12, 8'h30, 1, 4, 1);
    for (int trial = 0; trial < 16; trial++) begin
      longint at;
      int     bank;
      int     phase;
      int     order[5];
      bank  = 2 * (trial % 2);
      phase = (192 * (trial + 1)) % 1024;
      while ((cycle - origin) % 1024 != phase) step(1);
      start_case($sformatf("shard of bank 1 found by a search against bank %0d at phase %0d", bank, phase));

      at = cycle + 3;
      traffic.flit_gap = 3;
      traffic.fill_payload(16, DATA_NORMAL);
      traffic.send_shard(0, 8, 3, 16, at);
      order[0] = traffic.last_record.id;
      traffic.flit_gap = 0;
      traffic.fill_payload(8, DATA_NORMAL);
      traffic.send_shard(1, 9, 2, 8, at + 2);
      order[1] = traffic.last_record.id;
      traffic.fill_payload(1, DATA_NORMAL);
      traffic.send_shard(2, 10, 1, 1, at + 16);
      order[2] = traffic.last_record.id;
      traffic.fill_payload(1, DATA_NORMAL);
      traffic.send_shard(3, 11, 1, 1, at + 24);
      order[3] = traffic.last_record.id;
      traffic.fill_payload(1, DATA_NORMAL);
      traffic.send_shard(5, 12, bank, 1, at + 32);
      order[4] = traffic.last_record.id;

      for (int k = 0; k < 5; k++) expect_order[4].push_back(order[k]);
      wait_quiet(300);
      if (expect_order[4].size() != 0) fail("link 4: shards expected in order of readiness were not all seen");
      expect_order[4].delete();
      end_case();
    end
    drain(0);
  endtask

  // ---------------------------------------------------------------- waiting flit in the last entry
  // Fifteen flits fill buffer entries 0 to 7 and 0 to 6 of link 4, so the
  // first flit behind a write that repeats the group's entry waits for decode
  // in entry 7, which still holds the decoded fields of an older chunk's last
  // flit.
  task automatic waiting_flit_last_entry();
    restart();
    configure(9, 8'h30, 1, 8, 4);
    start_case("flits waiting for decode in entry 7 of link 4");
    traffic.fill_payload(8, DATA_NORMAL);
    traffic.send_shard(4, 9, 0, 8);
    traffic.fill_payload(7, DATA_NORMAL);
    traffic.send_shard(4, 9, 1, 7);
    wait_quiet(300);
    traffic.table_write(4, 9, 8'h30, 1, 8, 4, 0, 0);
    traffic.fill_payload(3, DATA_NORMAL);
    traffic.send_shard(4, 9, 6, 3);
    wait_quiet(300);
    end_case();
    drain(0);
  endtask

  // ---------------------------------------------------------------- data behind a write
  // Every row of a later shard, for every target, keeps the latency of the
  // first row of the first shard behind the write.
  function automatic int worst_row(input Record r);
    int worst;
    worst = 0;
    for (int q = 0; q < link_count; q++) begin
      if (!r.mask[q] || q == r.source) continue;
      for (int i = 0; i < r.length; i++) begin
        if (int'(r.seen_by[q][i] - r.sampled[r.source][i]) > worst) worst = int'(r.seen_by[q][i] - r.sampled[r.source][i]);
      end
    end
    return worst;
  endfunction

  function automatic void check_kept_delay(input Record r, input Record first);
    for (int q = 0; q < link_count; q++) begin
      int first_latency;
      if (!r.mask[q] || q == r.source) continue;
      first_latency = int'(first.seen_by[q][0] - first.sampled[first.source][0]);
      for (int i = 0; i < r.length; i++) begin
        int latency;
        latency = int'(r.seen_by[q][i] - r.sampled[r.source][i]);
        if (latency > first_latency) begin
          fail($sformatf("link %0d: %s: row %0d sampled at %0d took %0d cycles, more than the %0d of the first row behind the write",
                         q, r.label, i, r.sampled[r.source][i], latency, first_latency));
          break;
        end
      end
    end
  endfunction

  // A table write is followed one to three edges later by two 16-flit shards
  // of its group on the same link, one flit every other cycle. The flit after
  // the write reaches its bank three cycles late and every later flit keeps
  // that delay, so no row takes longer than the bound plus three cycles or
  // longer than the first row. A third shard, sent after the link has been
  // idle for ten cycles, meets the bound again, and its first row, which is
  // the same flit without the write, must have been three cycles faster than
  // the flit sampled at the edge after the write. The write either changes
  // the entry or repeats it.
  task automatic data_behind_write();
    for (int index = 0; index < 6; index++) begin
      longint at;
      int     spacing;
      Record  behind[2];
      spacing = 1 + index % 3;
      restart();
      if (index >= 3) configure(3, 8'h07, 1, 4, 2);
      if (index >= 3) start_case($sformatf("N1 shards %0d edges behind a write that repeats the entry", spacing));
      else start_case($sformatf("N1 shards %0d edges behind a write", spacing));
      traffic.flit_gap = 2;
      at = cycle + 3;
      traffic.table_write(0, 3, 8'h07, 1, 4, 2, at, 0);
      traffic.latency_bound = GATHER_PORT_BOUND + WRITE_BEHIND_DELAY;
      for (int k = 0; k < 2; k++) begin
        traffic.fill_payload(16, DATA_NORMAL);
        traffic.send_shard(0, 3, 1 + 2 * k, 16, at + spacing);
        if (k == 1) traffic.tx_queue[0][traffic.tx_queue[0].size() - 16].gap = 2;
        behind[k] = traffic.last_record;
      end
      traffic.latency_bound = 0;
      wait_quiet();
      for (int k = 0; k < 2; k++) check_kept_delay(behind[k], behind[0]);
      step(10);
      traffic.latency_bound = GATHER_PORT_BOUND;
      traffic.fill_payload(16, DATA_NORMAL);
      traffic.send_shard(0, 3, 1, 16, cycle + 2);
      traffic.latency_bound = 0;
      wait_quiet();
      $display("BENCH %s: first row %0d cycles, worst rows %0d and %0d, %0d after the idle cycles", case_name,
               int'(behind[0].seen_by[1][0] - behind[0].sampled[0][0]), worst_row(behind[0]), worst_row(behind[1]),
               worst_row(traffic.last_record));
      if (spacing == 1) begin
        for (int q = 1; q < 3; q++) begin
          int delay;
          delay = int'((behind[0].seen_by[q][0] - behind[0].sampled[0][0])
                       - (traffic.last_record.seen_by[q][0] - traffic.last_record.sampled[0][0]));
          if (delay != WRITE_BEHIND_DELAY) begin
            fail($sformatf("link %0d: %s: the flit sampled at edge %0d, right after the write, arrived at %0d, %0d cycles later than the same flit without the write (sampled %0d, seen %0d), where the interface gives %0d",
                           q, case_name, behind[0].sampled[0][0], behind[0].seen_by[q][0], delay,
                           traffic.last_record.sampled[0][0], traffic.last_record.seen_by[q][0], WRITE_BEHIND_DELAY));
          end
        end
      end
      traffic.flit_gap = 0;
      end_case();
    end
    drain(0);
  endtask

  // ---------------------------------------------------------------- traces of the table port
  // Traces of the table-write port from an idle port after reset, each write
  // sampled at the edge that the model gives. Group 3 reduces one-flit chunks
  // in slots 0 to 3, so a chunk decoded against another range would never
  // complete.
  task automatic model_traces_table();
    for (int index = 0; index < 4; index++) begin
      longint t;
      restart();
      check_port_exact();
      t = cycle + 3;
      case (index)

        // link 0 rewrites the range while link 1's first flit is in its
        // input register (one edge after the take) or its head has just moved
        // to the request register (both sampled at one edge)
        0, 1: begin
          start_case(index == 0 ? "rewrite with a first flit in the input register"
                                : "rewrite with a one-flit chunk at its request register");
          traffic.table_write(1, 3, 8'h03, 0, 0, 4, t, 0);
          traffic.table_write(0, 3, 8'h03, 0, 8, 4, t + 3 + index, 1);
          traffic.fill_payload(1, DATA_ORDER);
          traffic.send_contribution(1, 3, 1, 1, index == 0 ? t + 6 : t + 4);
        end

        // a first flit two edges behind its own link's write, table empty
        2: begin
          start_case("first flit right behind its link's write");
          traffic.table_write(1, 3, 8'h02, 0, 0, 4, t, 0);
          traffic.fill_payload(1, DATA_ORDER);
          traffic.send_contribution(1, 3, 1, 1, t + 2);
        end

        // a second write of slot 0 sampled while the first is taken
        default: begin
          start_case("two writes with one slot");
          traffic.table_write(1, 1, 8'h02, 0, 0, 1, t, 0);
          traffic.table_write(0, 0, 8'h01, 0, 0, 1, t + 2, 1);
        end
      endcase
      wait_tx_empty();
      wait_table_idle();
      step(2);
      if (index < 2) begin
        traffic.fill_payload(1, DATA_ORDER);
        traffic.send_contribution(0, 3, 1, 1);
      end else if (index == 3) begin
        traffic.fill_payload(1, DATA_ORDER);
        traffic.send_contribution(1, 1, 0, 1);
      end
      drain(index != 2);
      end_case();
    end
  endtask

  // ---------------------------------------------------------------- table
  task automatic test_table();
    longint at;
    model_traces_table();
    for (int index = 0; index < 11; index++) begin
      bit expect_error;
      expect_error = (index >= 5);
      if (index == 0 || index >= 5) restart();
      case (index)

        // writes in use
        0: begin
          configure(3, 8'h0F, 1, 0, 2);
          configure(7, 8'hF0, 0, 2, 2);
          configure(12, 8'hFF, 1, 4, 1);
          configure(15, 8'hFF, 0, 5, 3);
          for (int r = 0; r < link_count; r++) begin
            traffic.fill_payload(3, DATA_NORMAL);
            traffic.send_shard(r, 12, (r + 1) % 4, 3);
            if (r < 4) begin
              traffic.fill_payload(5, DATA_NORMAL);
              traffic.send_shard(r, 3, 2 * r + 1, 5);
            end else begin
              traffic.fill_payload(2, DATA_NORMAL);
              traffic.send_contribution(r, 7, 5, 2);
            end
            traffic.fill_payload(4, DATA_NORMAL);
            traffic.send_contribution(r, 15, 11, 4);
          end
        end

        // rewrite of an idle group
        1: begin
          configure(3, 8'h3C, 1, 8, 2);
          for (int r = 2; r < 6; r++) begin
            traffic.fill_payload(6, DATA_NORMAL);
            traffic.send_shard(r, 3, (2 * r + 1) % 8, 6);
          end
        end

        // a write between the flits of a chunk leaves that chunk alone
        2: begin
          traffic.fill_payload(4, DATA_NORMAL);
          traffic.send_shard(2, 3, 1, 4);
          traffic.table_write(2, 9, 8'h05, 1, 14, 1, 0, 0);
          traffic.tx_queue[2].insert(2, traffic.tx_queue[2][traffic.tx_queue[2].size()-1]);
          traffic.tx_queue[2].delete(traffic.tx_queue[2].size()-1);
        end

        // two writes to one entry in one cycle: the port takes them in
        // round-robin order and the one taken later is kept
        3: begin
          at = cycle + 3;
          check_port_exact();
          for (int k = 0; k < 2; k++) begin
            int link;
            link = (k == 0) == (port_turn(2) < port_turn(6)) ? 2 : 6;
            traffic.table_write(link, 4, link == 2 ? 8'h44 : 8'h70, 1, link == 2 ? 12 : 13, 1, at, 0);
          end
          wait_tx_empty();
          wait_table_idle();
          step(1);
          traffic.fill_payload(4, DATA_NORMAL);
          traffic.send_shard(6, 4, 2, 4);
        end

        // an invalidated range can be given to another group
        4: begin
          configure(12, 8'h00, 0, 0, 0);
          configure(10, 8'h03, 1, 4, 1);
          traffic.fill_payload(2, DATA_NORMAL);
          traffic.send_shard(1, 10, 3, 2);
        end

        // a table write and a first flit of its group on another link in one
        // cycle: the group is in use, so the write is dropped
        5: begin
          configure(6, 8'h0C, 1, 2, 2);
          at = cycle + 4;
          traffic.fill_payload(4, DATA_NORMAL);
          traffic.send_shard(2, 6, 1, 4, at);
          traffic.table_write(3, 6, 8'h1C, 1, 2, 2, at, 1);
          wait_quiet();
          configure(6, 8'h1C, 1, 2, 2);
          traffic.fill_payload(3, DATA_NORMAL);
          traffic.send_shard(4, 6, 6, 3);
        end

        // overlap with another valid group
        6: begin
          configure(5, 8'h03, 0, 0, 2);
          configure(6, 8'h0C, 1, 2, 2);
          traffic.fill_payload(3, DATA_NORMAL);
          traffic.send_shard(2, 6, 5, 3);
          traffic.table_write(0, 5, 8'h07, 0, 1, 2, 0, 1);
          wait_tx_empty();
          step(3);
          for (int r = 0; r < 2; r++) begin
            traffic.fill_payload(2, DATA_NORMAL);
            traffic.send_contribution(r, 5, 4, 2);
          end
        end

        // two writes in one cycle with overlapping ranges: the one that the
        // port takes second is dropped
        7: begin
          bit link_1_first;
          configure(8, 8'h06, 1, 12, 1);
          at = cycle + 3;
          check_port_exact();
          link_1_first = port_turn(1) < port_turn(2);
          if (link_1_first) begin
            traffic.table_write(1, 7, 8'h03, 1, 8, 2, at, 0);
            traffic.table_write(2, 8, 8'h16, 1, 9, 2, at, 1);
          end else begin
            traffic.table_write(2, 8, 8'h16, 1, 9, 2, at, 0);
            traffic.table_write(1, 7, 8'h03, 1, 8, 2, at, 1);
          end
          wait_tx_empty();
          wait_table_idle();
          step(1);
          traffic.fill_payload(2, DATA_NORMAL);
          traffic.send_shard(1, 8, 0, 2);
          if (link_1_first) begin
            traffic.fill_payload(2, DATA_NORMAL);
            traffic.send_shard(0, 7, 3, 2);
          end else begin
            traffic.send_raw(0, make_side(OP_SHARD, 7, 0, 3, 1'b1), 32'h1357_9BDF, 0, 1);
          end
        end

        // rewrite of a group with a claimed slot
        8: begin
          configure(5, 8'h03, 0, 0, 2);
          traffic.fill_payload(2, DATA_NORMAL);
          traffic.send_contribution(0, 5, 4, 2);
          wait_link_home(0, 20);
          traffic.table_write(2, 5, 8'h07, 0, 0, 2, 0, 1);
          wait_tx_empty();
          step(3);
          traffic.fill_payload(2, DATA_NORMAL);
          traffic.send_contribution(1, 5, 4, 2);
        end

        // rewrite of a group with an open chunk, one edge after its first flit
        9: begin
          configure(6, 8'h0C, 1, 2, 2);
          at = cycle + 4;
          traffic.fill_payload(4, DATA_NORMAL);
          traffic.send_shard(2, 6, 1, 4, at);
          traffic.table_write(3, 6, 8'h0E, 1, 2, 2, at + 1, 1);
        end

        // Data overtaking another link's write of its group: link 3's first
        // flits are decoded against the old, invalid entry up to the edge after
        // the port takes link 0's write, and against the new entry from the
        // edge at which it is applied.
        default: begin
          configure(1, 8'h0F, 1, 0, 1);
          at = cycle + 3;
          traffic.table_write(0, 9, 8'h09, 1, 4, 1, at, 0);
          for (int k = 0; k < TABLE_TAKE_EDGES + TABLE_CHECK_EDGES; k++) begin
            traffic.send_raw(3, make_side(OP_SHARD, 9, 3, k, 1'b1), 32'h3F80_4000, at + k, 1);
          end
          traffic.fill_payload(1, DATA_NORMAL);
          traffic.send_shard(3, 9, 1, 1, at + TABLE_TAKE_EDGES + TABLE_CHECK_EDGES);
          wait_tx_empty();
          wait_table_idle();
          step(1);
          traffic.table_write(3, 9, 8'h09, 1, 4, 1, 0, 0);
          wait_tx_empty();
          wait_table_idle();
          step(1);
          traffic.fill_payload(3, DATA_NORMAL);
          traffic.send_shard(3, 9, 2, 3);
          traffic.fill_payload(3, DATA_NORMAL);
          traffic.send_shard(0, 9, 1, 3);
        end
      endcase
      drain(expect_error);
    end

    // Skewed setup of group 3. Link 1 repeats link 0's entry while link 0's
    // chunk is open and again while it holds a slot, and neither is an error.
    restart();
    traffic.flit_gap = 2;
    at = cycle + 3;
    traffic.table_write(0, 3, 8'h03, 0, 0, 2, at, 0);
    traffic.fill_payload(6, DATA_ORDER);
    traffic.send_contribution(0, 3, 0, 6, at + 1);
    traffic.table_write(1, 3, 8'h03, 0, 0, 2, at + 4, 0);
    traffic.fill_payload(6, DATA_ORDER);
    traffic.send_contribution(1, 3, 0, 6);
    traffic.flit_gap = 0;
    wait_quiet();
    step(8);

    traffic.fill_payload(1, DATA_ORDER);
    traffic.send_contribution(0, 3, 4, 1);
    wait_link_home(0, 6);
    traffic.table_write(1, 3, 8'h03, 0, 0, 2, 0, 0);
    wait_link_home(1, 6);
    traffic.fill_payload(1, DATA_ORDER);
    traffic.send_contribution(1, 3, 4, 1);
    wait_quiet();
    step(8);
    if (mgmt_error !== 1'b0) fail("a write equal to the entry of a group in use set mgmt_error");

    // a differing entry while link 0 holds a slot of group 3 is dropped, and
    // later chunks still decode against the old entry
    traffic.fill_payload(3, DATA_ORDER);
    traffic.send_contribution(0, 3, 1, 3);
    wait_link_home(0, 6);
    traffic.table_write(1, 3, 8'h03, 1, 0, 2, 0, 1);
    wait_link_home(1, 6);
    traffic.fill_payload(3, DATA_ORDER);
    traffic.send_contribution(1, 3, 1, 3);
    wait_quiet();
    for (int r = 0; r < 2; r++) begin
      traffic.fill_payload(2, DATA_ORDER);
      traffic.send_contribution(r, 3, 6, 2);
    end
    drain(1);

    // A repeat of group 4's entry from link 5 beside link 1's change in one
    // cycle. Taken first, the repeat is a no-op and link 1's entry is kept.
    // Taken second, it is a change back to the old entry.
    restart();
    configure(4, 8'h03, 1, 8, 2);
    at = cycle + 3;
    check_port_exact();
    if (port_turn(5) < port_turn(1)) begin
      traffic.table_write(5, 4, 8'h03, 1, 8, 2, at, 0);
      traffic.table_write(1, 4, 8'h07, 1, 8, 2, at, 0);
    end else begin
      traffic.table_write(1, 4, 8'h07, 1, 8, 2, at, 0);
      traffic.table_write(5, 4, 8'h03, 1, 8, 2, at, 0);
    end
    wait_tx_empty();
    wait_table_idle();
    step(1);
    traffic.fill_payload(3, DATA_NORMAL);
    if (traffic.model_mask[4][2]) begin
      traffic.send_shard(2, 4, 5, 3);
      drain(0);
    end else begin
      traffic.send_raw(2, make_side(OP_SHARD, 4, 2, 5, 1'b1), 32'h2468_ACE0, 0, 1);
      drain(1);
    end

    // A one-flit chunk of group 2 that has left decode but not claimed its slot
    // still holds the group, so the write that invalidates group 2 and the one
    // that gives its slots to group 5 are both dropped. The writes follow the
    // chunk at once, then with the chunk held in the buffer behind a request
    // that waits for link 1.
    for (int index = 0; index < 2; index++) begin
      restart();
      configure(2, 8'h03, 0, 0, 8);
      configure(6, 8'h03, 0, 8, 1);
      at = cycle + 3;
      if (index == 1) begin
        for (int k = 0; k < 2; k++) begin
          traffic.fill_payload(1, DATA_ORDER);
          traffic.send_contribution(0, 6, 0, 1, at);
        end
      end
      traffic.fill_payload(1, DATA_ORDER);
      traffic.send_contribution(0, 2, 0, 1, at);
      traffic.table_write(0, 2, 8'h00, 0, 0, 0, 0, 1);
      traffic.table_write(0, 5, 8'h03, 0, 0, 8, 0, 1);
      wait_tx_empty();
      step(10);
      if (index == 1) begin
        for (int k = 0; k < 2; k++) begin
          traffic.fill_payload(1, DATA_ORDER);
          traffic.send_contribution(1, 6, 0, 1);
        end
      end
      traffic.fill_payload(1, DATA_ORDER);
      traffic.send_contribution(1, 2, 0, 1);
      drain(1);
    end

    // A write that invalidates a group meets a one-flit chunk of that group
    // from every link to every bank, with the two cycles of its check at each
    // step from the input register to the claimed slot. It must be dropped, or
    // the partner's chunk hangs. A write whose check ends just before the
    // chunk's first flit is sampled is applied, and both chunks are dropped.
    restart();
    for (int trial = 0; trial < 8 * BANKS * LINKS; trial++) begin
      int source;
      int writer;
      int bank;
      int offset;
      int group;
      source = trial % LINKS;
      bank   = (trial / LINKS) % BANKS;
      offset = trial / (LINKS * BANKS) - TABLE_TAKE_EDGES - TABLE_CHECK_EDGES;
      writer = (source + 1 + bank) % LINKS;
      group  = (3 * trial + trial / LINKS) % 16;
      configure(group, (8'd1 << source) | (8'd1 << writer), 0, group, 1);
      at = cycle + 8;
      if (offset > -TABLE_TAKE_EDGES - TABLE_CHECK_EDGES) begin
        traffic.fill_payload(1, DATA_ORDER);
        traffic.send_contribution(source, group, bank, 1, at);
        traffic.table_write(writer, group, 8'h00, 0, 0, 0, at + offset, 1);
      end else begin
        traffic.table_write(writer, group, 8'h00, 0, 0, 0, at + offset, 0);
        traffic.send_raw(source, make_side(OP_REDUCE, group, source, bank, 1'b1), 32'h3F80_BF80, at, 1);
      end
      wait_tx_empty();
      step(2);
      if (offset > -TABLE_TAKE_EDGES - TABLE_CHECK_EDGES) begin
        traffic.fill_payload(1, DATA_ORDER);
        traffic.send_contribution(writer, group, bank, 1);
      end else begin
        traffic.send_raw(writer, make_side(OP_REDUCE, group, writer, bank, 1'b1), 32'h3F80_BF80, 0, 1);
      end
      wait_quiet();
      wait_table_idle();
    end
    drain(1);

    // range boundaries against group 2 on slots 4 to 7, alone and beside a
    // lower link's write in the same cycle, written from links 1 and 3
    for (int index = 0; index < 10; index++) begin
      int  bases[10];
      int  counts[10];
      bit  drops[10];
      int  links[10];
      bases  = '{0, 8, 3, 7, 5, 2, 10, 9, 3, 0};
      counts = '{4, 4, 2, 2, 1, 8, 2, 2, 2, 4};
      drops  = '{0, 0, 1, 1, 1, 1, 0, 1, 1, 0};
      links  = '{1, 1, 1, 1, 1, 1, 1, 1, 3, 3};
      restart();
      configure(2, 8'h0F, 1, 4, 4);
      at = cycle + 3;
      check_port_exact();
      if (port_turn(0) > port_turn(links[index])) fail("bench: link 0's write is not the first taken");
      if (index >= 6 && index < 8) traffic.table_write(0, 4, 8'h03, 1, 8, 2, at, 0);
      traffic.table_write(links[index], 3, 8'h03, 1, bases[index], counts[index], at, drops[index]);
      wait_tx_empty();
      wait_table_idle();
      step(1);
      if (!drops[index]) begin
        traffic.table_write(0, 3, 8'h03, 1, bases[index], counts[index], 0, 0);
        wait_tx_empty();
        wait_table_idle();
        step(1);
        traffic.fill_payload(2, DATA_NORMAL);
        traffic.send_shard(1, 3, 1, 2);
        traffic.fill_payload(2, DATA_NORMAL);
        traffic.send_shard(0, 3, 2, 2);
      end
      traffic.fill_payload(2, DATA_NORMAL);
      traffic.send_shard(2, 2, 3, 2);
      drain(drops[index]);
    end

    // shards at the top slot of every bank, so that each source is left out of
    // its own slot's targets there too
    restart();
    configure(11, 8'h0F, 1, 15, 1);
    for (int r = 0; r < 4; r++) begin
      traffic.fill_payload(3, DATA_NORMAL);
      traffic.send_shard(r, 11, (r + 1) % 4, 3);
    end
    drain(0);

    // A write of group 3 followed at once, or one or two edges later, by the
    // first flit of a group 3 chunk on the same link. The flit waits for the
    // write and is decoded against the new entry, where the old entry was
    // invalid, of the other operation, of another mask, or too short a range
    // for the chunk. Link 2 repeats the write and sends its own shard behind
    // it, and its write waits for the port.
    for (int index = 0; index < 12; index++) begin
      int spacing;
      spacing = 1 + index / 4;
      restart();
      case (index % 4)
        0: ;
        1: configure(3, 8'h0D, 0, 4, 2);
        2: configure(3, 8'h03, 1, 4, 2);
        default: configure(3, 8'h0D, 1, 4, 1);
      endcase
      at = cycle + 3;
      traffic.table_write(0, 3, 8'h0D, 1, 4, 2, at, 0);
      traffic.table_write(2, 3, 8'h0D, 1, 4, 2, at, 0);
      traffic.fill_payload(3, DATA_NORMAL);
      traffic.send_shard(0, 3, 5, 3, at + spacing);
      traffic.fill_payload(2, DATA_NORMAL);
      traffic.send_shard(2, 3, 6, 2, at + spacing);
      drain(0);
    end

    // Every link writes a group of its own at one edge and, but for link 6,
    // follows it at once with a shard of that group. After reset the port
    // takes link 0's write first and one write every third edge, so link 7's
    // write and data wait 21 cycles. Link 6, whose write has been applied by
    // then, sends first flits of link 7's group sampled at the edge after the
    // port takes link 7's write, which find the old, invalid entry, and at the
    // edge at which it is applied, which find the new one.
    restart();
    at = cycle + 3;
    for (int p = 0; p < link_count; p++) begin
      logic [7:0] mask;
      mask = (8'd1 << p) | (8'd1 << ((p + 1) % LINKS)) | (p == 7 ? 8'h40 : 8'h00);
      traffic.table_write(p, 8 + p, mask, 1, 2 * p, 1, at, 0);
      if (p != 6) begin
        traffic.fill_payload(2, DATA_NORMAL);
        traffic.send_shard(p, 8 + p, p % 4, 2, at + 1);
      end
    end
    at = at + TABLE_TAKE_EDGES + (LINKS - 1) * TABLE_PORT_EDGES;
    traffic.send_raw(6, make_side(OP_SHARD, 15, 6, 1, 1'b1), 32'h5A5A_A5A5, at + 1, 1);
    traffic.fill_payload(1, DATA_NORMAL);
    traffic.send_shard(6, 15, 2, 1, at + TABLE_CHECK_EDGES);
    wait_tx_empty();
    wait_quiet();
    wait_table_idle();

    // Two more rounds of two writes of invalid groups at one edge: the port
    // goes on from the link after the last one taken (7, then 5), so it takes
    // link 2 before link 5 and then link 6 before link 1. Link 3, then link 2,
    // probes the group of the write taken second in the same way.
    for (int round = 0; round < 2; round++) begin
      int first;
      int second;
      int probe;
      first  = round == 0 ? 2 : 6;
      second = round == 0 ? 5 : 1;
      probe  = round == 0 ? 3 : 2;
      check_port_exact();
      if (port_turn(first) > port_turn(second)) fail("bench: the port's round-robin order is not the one assumed");
      at = cycle + 3;
      traffic.table_write(first, first, (8'd1 << first) | 8'h01, 1, 2 * first + 1, 1, at, 0);
      traffic.table_write(second, second, (8'd1 << second) | (8'd1 << probe), 1, 2 * second + 1, 1, at, 0);
      at = at + TABLE_TAKE_EDGES + TABLE_PORT_EDGES;
      traffic.send_raw(probe, make_side(OP_SHARD, second, probe, 0, 1'b1), 32'h0F0F_0F0F, at + 1, 1);
      traffic.fill_payload(1, DATA_NORMAL);
      traffic.send_shard(probe, second, 3, 1, at + TABLE_CHECK_EDGES);
      wait_tx_empty();
      wait_quiet();
      wait_table_idle();
    end
    drain(1);

    // Writes dropped while data of their group waits right behind them on the
    // writing link, which must be decoded against the old entry: one that
    // overlaps group 5, and one made while link 3 has a chunk of the group open.
    // Either new entry would send link 2's shards to port 4 instead of port 3.
    restart();
    configure(5, 8'h03, 0, 0, 2);
    configure(3, 8'h0C, 1, 4, 1);
    at = cycle + 3;
    traffic.table_write(2, 3, 8'h14, 1, 1, 2, at, 1);
    traffic.fill_payload(3, DATA_NORMAL);
    traffic.send_shard(2, 3, 1, 3, at + 1);
    wait_quiet();
    wait_table_idle();
    at = cycle + 3;
    traffic.flit_gap = 6;
    traffic.fill_payload(4, DATA_NORMAL);
    traffic.send_shard(3, 3, 2, 4, at);
    traffic.flit_gap = 0;
    traffic.table_write(2, 3, 8'h1C, 1, 4, 1, at + 2, 1);
    traffic.fill_payload(2, DATA_NORMAL);
    traffic.send_shard(2, 3, 3, 2, at + 3);
    drain(1);
    data_behind_write();
  endtask

  // ---------------------------------------------------------------- errors
  // Each case starts from reset, runs reduce and gather traffic on links 4 to 7
  // and breaks one rule on links 0 to 3.
  task automatic error_case_start();
    restart();
    configure(1, 8'h0F, 1, 0, 2);
    configure(2, 8'h0F, 0, 2, 2);
    configure(10, 8'hF0, 0, 6, 4);
    configure(11, 8'hF0, 1, 10, 2);
    for (int r = 4; r < link_count; r++) begin
      for (int c = 0; c < 6; c++) begin
        traffic.fill_payload(4, DATA_NORMAL);
        traffic.send_contribution(r, 10, (3 * c + 1) % 16, 4);
        if (c % 2 == r % 2) begin
          traffic.fill_payload(3, DATA_NORMAL);
          traffic.send_shard(r, 11, 2 * (r - 4) + (c / 2) % 2, 3);
        end
      end
    end
    step($urandom_range(20, 4));
  endtask

  // Fills the credits of egress links 0, 2 and 3 with a shard from rank 1 and
  // holds them, so a chunk ended by an error is read out only after its end.
  task automatic hold_targets();
    for (int q = 0; q < 4; q++) if (q != 1) ds_mode[q] = DS_HOLD;
    traffic.fill_payload(16, DATA_NORMAL);
    traffic.send_shard(1, 1, 0, 16);
    while (ds_outstanding[0] < EG_CREDITS || ds_outstanding[2] < EG_CREDITS || ds_outstanding[3] < EG_CREDITS) step(1);
  endtask

  task automatic test_errors();
    logic [15:0] side;
    for (int index = 0; index < 24; index++) begin
      error_case_start();

      // parity on a one-flit shard, then on a middle flit of a chunk
      if (index == 0) begin
        side = make_side(OP_SHARD, 1, 1, 0, 1'b1);
        side[9] = ~side[9];
        traffic.send_raw(1, side, 32'h1234_5678, 0, 1);
        traffic.fill_payload(2, DATA_NORMAL);
        traffic.send_shard(1, 1, 1, 2);
      end else if (index == 1) begin
        traffic.fill_payload(4, DATA_NORMAL);
        traffic.send_shard(1, 1, 2, 4);
        traffic.tx_queue[1][2].side[0] = ~traffic.tx_queue[1][2].side[0];
        traffic.tx_queue[1][2].error   = 1;
        traffic.tx_queue[1][2].record  = -1;
        traffic.tx_queue[1][3].row     = 2;
        traffic.last_record.length     = 3;
        traffic.last_record.rows[1][2] = traffic.payload[3];

      // parity on a table write that would narrow group 1
      end else if (index == 2) begin
        traffic.table_write(0, 1, 8'h03, 1, 0, 2, 0, 1, 1);
        wait_tx_empty();
        step(3);
        traffic.fill_payload(3, DATA_NORMAL);
        traffic.send_shard(0, 1, 3, 3);

      // first flits that decode must drop: wrong rank, rank outside the mask,
      // invalid group, wrong operation, chunk out of range, op 2 with no chunk
      end else if (index < 11) begin
        case (index - 3)
          0: traffic.send_raw(2, make_side(OP_SHARD, 1, 3, 0, 1'b1), 32'h1111_2222, 0, 1);
          1: begin
            for (int i = 0; i < 3; i++) traffic.send_raw(2, make_side(OP_SHARD, 1, 1, 4, i == 2), 32'h5555_6666, 0, 1);
          end
          2: traffic.send_raw(5, make_side(OP_SHARD, 1, 5, 1, 1'b1), 32'h3333_4444, 0, 1);
          3: traffic.send_raw(3, make_side(OP_SHARD, 13, 3, 0, 1'b1), 32'h7777_8888, 0, 1);
          4: traffic.send_raw(0, make_side(OP_REDUCE, 1, 0, 0, 1'b1), 32'h9999_AAAA, 0, 1);
          5: traffic.send_raw(1, make_side(OP_SHARD, 2, 1, 0, 1'b1), 32'hBBBB_CCCC, 0, 1);
          6: traffic.send_raw(2, make_side(OP_SHARD, 1, 2, 2 * BANKS, 1'b1), 32'hDDDD_EEEE, 0, 1);
          default: traffic.send_raw(3, make_side(OP_TRAILER, 1, 3, 0, 1'b1), 32'h0F0F_F0F0, 0, 1);
        endcase
        traffic.fill_payload(2, DATA_NORMAL);
        traffic.send_shard((index - 3) % 4, 1, 7, 2);

      // a chunk ended by a mismatching flit or an op 2 flit
      end else if (index < 16) begin
        hold_targets();
        traffic.fill_payload(2, DATA_NORMAL);
        traffic.send_shard(1, 1, 5, 2);
        traffic.last_record.truncated = 1;
        traffic.tx_queue[1][traffic.tx_queue[1].size()-1].side = make_side(OP_SHARD, 1, 1, 5, 1'b0);
        case (index - 11)
          0: side = make_side(OP_SHARD, 1, 1, 6, 1'b1);
          1: side = make_side(OP_SHARD, 2, 1, 5, 1'b1);
          2: side = make_side(OP_REDUCE, 1, 1, 5, 1'b1);
          3: side = make_side(OP_SHARD, 1, 0, 5, 1'b1);
          default: side = make_side(OP_TRAILER, 1, 1, 5, 1'b1);
        endcase
        traffic.send_raw(1, side, 32'h4040_C0C0, 0, 1);
        wait_tx_empty();
        step(40);

      // a seventeenth flit
      end else if (index == 16) begin
        hold_targets();
        traffic.fill_payload(16, DATA_NORMAL);
        traffic.send_shard(1, 1, 6, 16);
        traffic.last_record.truncated = 1;
        traffic.tx_queue[1][traffic.tx_queue[1].size()-1].side = make_side(OP_SHARD, 1, 1, 6, 1'b0);
        traffic.send_raw(1, make_side(OP_SHARD, 1, 1, 6, 1'b1), 32'hAAAA_5555, 0, 1);
        wait_tx_empty();
        step(40);

      // an op bit flipped on a shard whose data reads as a narrower group 1
      end else if (index == 17) begin
        side = make_side(OP_SHARD, 1, 3, 4, 1'b1);
        side[15] = ~side[15];
        traffic.send_raw(3, side, table_entry(8'h09, 1, 0, 2), 0, 1);
        wait_tx_empty();
        step(4);
        traffic.fill_payload(2, DATA_NORMAL);
        traffic.send_shard(3, 1, 5, 2);

      // a final contribution ended by a mismatching flit: its accepted rows are
      // summed, and the result still carries its trailer
      end else if (index == 23) begin
        for (int k = 0; k < 3; k++) begin
          traffic.fill_payload(4, DATA_ORDER);
          traffic.send_contribution(k == 0 ? 0 : k + 1, 2, 6, 4, cycle + 2);
          wait_link_home(k == 0 ? 0 : k + 1, 10);
        end
        traffic.fill_payload(4, DATA_ORDER);
        traffic.send_contribution(1, 2, 6, 4);
        traffic.last_record.truncated         = 1;
        traffic.last_record.length            = 2;
        traffic.last_record.order_fixed       = 1;
        traffic.last_record.order_expected[0] = 0;
        traffic.last_record.order_expected[1] = 2;
        traffic.last_record.order_expected[2] = 3;
        traffic.last_record.order_expected[3] = 1;
        traffic.tx_queue[1].delete(traffic.tx_queue[1].size()-1);
        traffic.tx_queue[1][traffic.tx_queue[1].size()-1].side  = make_side(OP_REDUCE, 2, 1, 7, 1'b1);
        traffic.tx_queue[1][traffic.tx_queue[1].size()-1].error = 1;
        traffic.tx_queue[1][traffic.tx_queue[1].size()-1].record = -1;

      // table writes with a count of 0, above 16, or past the last slot
      end else begin
        case (index - 18)
          0: traffic.table_write(0, 1, 8'h03, 1, 0, 0, 0, 1);
          1: traffic.table_write(0, 1, 8'h03, 1, 14, 17, 0, 1);
          2: traffic.table_write(0, 1, 8'h03, 1, 12, 5, 0, 1);
          3: traffic.table_write(0, 1, 8'h03, 1, 14, 31, 0, 1);
          default: traffic.table_write(0, 1, 8'h03, 1, 1, 16, 0, 1);
        endcase
        wait_tx_empty();
        step(3);
        traffic.fill_payload(3, DATA_NORMAL);
        traffic.send_shard(0, 1, 2, 3);
      end
      drain(1);
    end

    // a parity failure, a decode drop and a chunk ended early on every link
    for (int index = 0; index < 3 * LINKS; index++) begin
      int link;
      link = index % LINKS;
      restart();
      configure(12, 8'hFF, 1, 0, 4);
      case (index / LINKS)
        0: begin
          side = make_side(OP_SHARD, 12, link, link, 1'b1);
          side[2 + index % 5] = ~side[2 + index % 5];
          traffic.send_raw(link, side, 32'h0102_0304, 0, 1);
        end
        1: traffic.send_raw(link, make_side(OP_SHARD, 12, (link + 1) % LINKS, link, 1'b1), 32'h0506_0708, 0, 1);
        default: begin
          traffic.fill_payload(1, DATA_NORMAL);
          traffic.send_shard(link, 12, link, 1);
          traffic.last_record.truncated = 1;
          traffic.tx_queue[link][0].side = make_side(OP_SHARD, 12, link, link, 1'b0);
          traffic.send_raw(link, make_side(OP_SHARD, 12, link, link + 1, 1'b1), 32'h090A_0B0C, 0, 1);
        end
      endcase
      traffic.fill_payload(2, DATA_NORMAL);
      traffic.send_shard((link + 3) % LINKS, 12, 8 + link, 2);
      drain(1);
    end
  endtask

  // ---------------------------------------------------------------- starve
  task automatic starve_phase(input bit gather, input int port);
    longint zero_from;
    bit     others_done;
    if (gather) configure(0, 8'hFF, 1, 0, 8);
    else configure(0, 8'hFF, 0, 0, 8);
    ds_mode[port] = DS_HOLD;
    for (int r = 0; r < link_count; r++) begin
      for (int k = 0; k < 32; k++) begin
        int chunk;
        chunk = (k + 5 * r) % 32;
        if (gather) begin
          if (chunk / 4 == r) begin
            traffic.fill_payload(4, DATA_NORMAL);
            traffic.send_shard(r, 0, chunk, 4);
          end
        end else begin
          traffic.fill_payload(4, DATA_NORMAL);
          traffic.send_contribution(r, 0, chunk, 4);
        end
      end
    end
    while (ds_outstanding[port] < EG_CREDITS) begin
      if (cycle > cycle_limit - 1000) fail("starved link never used its credits");
      step(1);
    end
    zero_from = cycle;
    others_done = 0;
    while (!others_done || cycle - zero_from < 220) begin
      others_done = tx_empty();
      foreach (traffic.outstanding[i]) begin
        if (gather ? (traffic.outstanding[i].pending & ~(8'd1 << port)) != 0 : traffic.outstanding[i].dest != port) others_done = 0;
      end
      if (cycle - zero_from > 4000) begin
        fail($sformatf("other links did not finish while link %0d was starved", port));
        report_outstanding();
        break;
      end
      step(1);
    end
    if (ds_outstanding[port] != EG_CREDITS || ds_last_flit[port] > zero_from) begin
      fail($sformatf("starved link %0d moved without credits", port));
    end
    $display("BENCH link %0d held at zero credits for %0d cycles, others finished", port, cycle - zero_from);
    ds_mode[port] = DS_PROMPT;
    drain(0);
  endtask

  task automatic test_starve();
    reset_dut(RESET_MIN_PULSE);
    wait_reset_done();
    starve_phase(0, 4);
    starve_phase(1, 2);

    // credits trickling back on every link while short results, their trailers
    // and shards leave
    configure(0, 8'h00, 0, 0, 0);
    configure(5, 8'h0F, 0, 0, 8);
    configure(6, 8'hF0, 1, 8, 8);
    for (int q = 0; q < link_count; q++) begin
      ds_mode[q]       = DS_RANDOM;
      ds_return_pct[q] = 15 + 5 * q;
    end
    for (int k = 0; k < 32; k++) begin
      int length;
      length = 1 + k % 3;
      for (int r = 0; r < 4; r++) begin
        traffic.fill_payload(length, DATA_ORDER);
        traffic.send_contribution(r, 5, k, length);
      end
      traffic.fill_payload(length, DATA_NORMAL);
      traffic.send_shard(4 + k % 4, 6, k, length);
    end
    drain(0);
    for (int q = 0; q < link_count; q++) ds_mode[q] = DS_PROMPT;
    pull_wait_phase();
    pull_against_reduce_stream();
    one_bank_pulls();
    result_rows_after_stall();
  endtask

  // ---------------------------------------------------------------- result rows after a credit stall
  function automatic string seen_list(input Record r, input int port, input int first);
    string text;
    text = "";
    for (int i = first; i < r.length; i++) text = {text, $sformatf(" %0d", r.seen_by[port][i])};
    return text;
  endfunction

  // Port q sends a filler shard and the first rows of a 16-row result, and
  // its partner then holds every credit until the result is written and the
  // port has filled its window. Once credits return, one a cycle, the port
  // sends the four rows that it holds in consecutive cycles. A later row
  // enters the window when the row four before it is sent, is pulled in the
  // next cycle and reaches the lane four cycles after that. Row i must
  // therefore leave by the cycle after row i - 1 or five cycles after row
  // i - 4, whichever is later. The release is swept over four cycles.
  task automatic result_rows_after_stall();
    restart();
    for (int trial = 0; trial < LINKS * 8; trial++) begin
      Record result;
      int    port;
      int    rank;
      int    bank;
      int    sent;
      int    delay;
      port  = trial / 8;
      sent  = 2 + 5 * ((trial % 8) / 4);
      delay = trial % 4;
      rank  = (port + 5) % LINKS;
      bank  = (port + trial) % BANKS;
      if (trial % 8 == 0) begin
        configure(8, (8'd1 << port) | (8'd1 << ((port + 2) % LINKS)), 1, 0, 1);
        configure(9, 8'd1 << rank, 0, 1, 8);
      end
      start_case($sformatf("port %0d held after %0d result rows, released %0d cycles late", port, sent, delay));

      ds_mode[port] = DS_HOLD;
      traffic.fill_payload(EG_CREDITS - sent, DATA_NORMAL);
      traffic.send_shard((port + 2) % LINKS, 8, (bank + 1) % BANKS, EG_CREDITS - sent, cycle + 3);
      traffic.fill_payload(16, DATA_ORDER);
      traffic.send_contribution(rank, 9, 4 * port + bank, 16, cycle + 5);
      result = traffic.last_record;
      while (ds_outstanding[port] != EG_CREDITS || !link_home(rank)) step(1);
      step(30 + delay);
      ds_mode[port] = DS_PROMPT;

      wait_quiet(300);
      for (int i = sent + 1; i < 16; i++) begin
        longint latest;
        latest = result.seen_by[port][i - 1] + 1;
        if (i >= 4 && result.seen_by[port][i - 4] + 5 > latest) latest = result.seen_by[port][i - 4] + 5;
        if (result.seen_by[port][i] > latest) begin
          fail($sformatf("link %0d: %s: result row %0d seen at %0d, after %0d (rows from %0d seen at%s)", port,
                         case_name, i, result.seen_by[port][i], latest, sent, seen_list(result, port, sent)));
          break;
        end
      end
      end_case();
    end
    drain(0);
  endtask

  // Every egress link is held while each rank writes one 16-flit shard to every
  // bank for all other ranks, and then the links are let go five cycles apart,
  // so that the ports pull different rows of the same SRAMs. Every port must
  // pull nearly all of its flits, with no reduce read and no write to take a
  // cycle from the pulls, so the fair pull pick bounds each port's wait for
  // its next flit.
  task automatic pull_wait_phase();
    configure(5, 8'h00, 0, 0, 0);
    configure(6, 8'h00, 0, 0, 0);
    configure(7, 8'hFF, 1, 0, 8);
    for (int q = 0; q < link_count; q++) ds_mode[q] = DS_HOLD;
    traffic.measure_wait = 1;
    for (int r = 0; r < link_count; r++) begin
      for (int i = 0; i < BANKS; i++) begin
        traffic.fill_payload(16, DATA_NORMAL);
        traffic.send_shard(r, 7, 4 * r + (i + r) % BANKS, 16);
      end
    end
    wait_tx_empty();
    for (int p = 0; p < link_count; p++) while (tx_credits[p] != IG_CREDITS) step(1);
    step(40);
    for (int q = 0; q < link_count; q++) begin
      ds_mode[(3 * q) % LINKS] = DS_PROMPT;
      step(5);
    end
    drain(0);
    traffic.measure_wait = 0;
    $display("BENCH pull wait over %0d flits, bound %0d cycles", pull_wait_measured, PULL_WAIT_BOUND);
    $display("FIGURE gather_pull_wait_cycles %0d", pull_wait_worst);
    if (pull_wait_measured == 0) fail("the pull wait was measured on no flit");
    if (pull_wait_worst > PULL_WAIT_BOUND) begin
      fail($sformatf("a port waited %0d cycles for its next shard flit, above the bound of %0d", pull_wait_worst,
                     PULL_WAIT_BOUND));
    end
  endtask

  // ---------------------------------------------------------------- pulls against a reduce stream
  // Port 3 is kept on a slow shard of link 7 while link 6 writes three 16-flit
  // shards for it into bank 0, and it then pulls their rows while every rank
  // streams a 16-flit contribution to one chunk of bank 0. Each contribution
  // after the first reads every other row, one cycle in four of each SRAM.
  // Port 3 is the only port pulling in bank 0 until the final contribution
  // starts, which the case checks, so the reads alone delay its pulls. The
  // stream starts at eight edges relative to the slow shard's end.
  task automatic pull_against_reduce_stream();
    int worst;
    int measured;
    worst    = 0;
    measured = 0;
    restart();
    configure(1, 8'hFF, 0, 0, 4);
    configure(2, 8'h48, 1, 4, 4);
    configure(3, 8'h88, 1, 8, 4);
    for (int trial = 0; trial < 8; trial++) begin
      Record  slow;
      Record  pulled[3];
      Record  stream;
      longint at;
      bit     stalled;
      int     unsent;
      start_case($sformatf("N6 port 3 pulling bank 0 during a reduce stream, phase %0d", trial));
      at = cycle + 3;
      slow = slow_shard(7, 3, 1, at);
      for (int k = 0; k < 3; k++) begin
        traffic.fill_payload(16, DATA_NORMAL);
        traffic.send_shard(6, 2, 4 * k, 16, at + 4);
        pulled[k] = traffic.last_record;
      end
      for (int r = 0; r < link_count; r++) begin
        traffic.fill_payload(16, DATA_ORDER);
        traffic.send_contribution(r, 1, 0, 16, at + 15 * 10 - 40 + trial);
      end
      stream = traffic.last_record;

      // The wait is watched as it runs, because a port stalled for 100 edges
      // would have its open shard closed by the monitor.
      watch_after(slow, 3);
      stalled = 0;
      while (pulled[2].pending[3]) begin
        if (!stalled && cycle - gap_prev[3] - 1 > PULL_REDUCE_WAIT_BOUND && credit_empty_edge[3] < gap_prev[3]) begin
          fail($sformatf("link 3: %s: no flit for %0d cycles since edge %0d with rows of bank 0 still to send, above %0d",
                         case_name, cycle - gap_prev[3] - 1, gap_prev[3], PULL_REDUCE_WAIT_BOUND));
          stalled = 1;
        end
        step(1);
      end

      // Two ranks that have not yet sent their last flit leave the final
      // contribution ungranted, so no result row is written or pulled yet.
      unsent = 0;
      for (int r = 0; r < link_count; r++) if (stream.sampled[r][15] < 0) unsent++;
      if (unsent < 2) begin
        fail($sformatf("link 3: %s: %0d ranks still to send their last flit when port 3 finished, so the final may have begun",
                       case_name, unsent));
      end
      wait_quiet();
      gap_watch[3] = 0;
      measured += 48;
      if (gap_worst[3] > worst) worst = gap_worst[3];
      if (!stalled && gap_worst[3] > PULL_REDUCE_WAIT_BOUND) begin
        fail($sformatf("link 3: %s: waited %0d cycles for a flit, above %0d, between edges%s", case_name, gap_worst[3],
                       PULL_REDUCE_WAIT_BOUND, gap_where[3]));
      end
      end_case();
    end
    $display("BENCH pull wait beside a reduce stream: worst %0d cycles over %0d flits, bound %0d", worst, measured,
             PULL_REDUCE_WAIT_BOUND);
    if (measured == 0) fail("the pull wait beside a reduce stream was measured on no flit");
    drain(0);
  endtask

  // ---------------------------------------------------------------- every port pulling one bank
  // Four all-gather groups pair link q with link q + 4. Every link first sends
  // a 16-flit shard in bank 1, on which its partner's held port spends its
  // credits, and then two 16-flit shards in bank 0. Once every row is written
  // the ports are let go, each at its own edge of the release pattern, and
  // each pulls rows 4 to 7 of its first bank-0 shard and every row of its
  // second, so that all eight ports pull the two SRAMs of bank 0 together.
  // Every row is written and no reduce read takes a cycle, so the fair pick
  // bounds each port's wait for its next flit as in the starve run.
  task automatic one_bank_pulls();
    int let_go[8][LINKS];
    int worst;
    int measured;
    let_go  = '{'{0, 0, 0, 0, 0, 0, 0, 0}, '{0, 5, 2, 7, 4, 1, 6, 3}, '{0, 10, 4, 14, 8, 2, 12, 6},
                '{0, 25, 10, 35, 20, 5, 30, 15}, '{3, 1, 2, 2, 3, 3, 2, 2}, '{1, 0, 0, 1, 0, 1, 3, 1},
                '{1, 3, 2, 0, 1, 2, 0, 1}, '{0, 2, 1, 3, 3, 0, 2, 1}};
    worst    = 0;
    measured = 0;
    restart();
    for (int q = 0; q < 4; q++) configure(8 + q, (8'd1 << q) | (8'd1 << (q + 4)), 1, 4 * q, 4);
    foreach (let_go[trial]) begin
      Record shards[LINKS][2];
      string where;
      int    trial_worst;
      int    last_edge;
      start_case($sformatf("every port pulling bank 0, release pattern %0d", trial));
      for (int q = 0; q < link_count; q++) ds_mode[q] = DS_HOLD;
      for (int r = 0; r < link_count; r++) begin
        int first;
        first = (r < 4) ? 0 : 8;
        traffic.fill_payload(16, DATA_NORMAL);
        traffic.send_shard(r, 8 + r % 4, first + 1, 16);
        for (int k = 0; k < 2; k++) begin
          traffic.fill_payload(16, DATA_NORMAL);
          traffic.send_shard(r, 8 + r % 4, first + 4 * k, 16);
          shards[r][k] = traffic.last_record;
        end
      end
      wait_tx_empty();
      for (int p = 0; p < link_count; p++) while (tx_credits[p] != IG_CREDITS) step(1);
      step(20);
      for (int q = 0; q < link_count; q++) begin
        if (ds_outstanding[q] != EG_CREDITS) begin
          fail($sformatf("%s: link %0d kept %0d credits while held", case_name, q, EG_CREDITS - ds_outstanding[q]));
        end
      end

      // release
      last_edge = 0;
      foreach (let_go[trial][q]) if (let_go[trial][q] > last_edge) last_edge = let_go[trial][q];
      for (int edge_count = 0; edge_count <= last_edge; edge_count++) begin
        for (int q = 0; q < link_count; q++) if (let_go[trial][q] == edge_count) ds_mode[q] = DS_PROMPT;
        step(1);
      end
      wait_quiet();

      // each target's wait for every flit after the first, beyond the cycle
      // after the flit before, in cycles in which it held a credit
      trial_worst = 0;
      where       = "";
      for (int r = 0; r < link_count; r++) begin
        int q;
        q = (r + 4) % LINKS;
        for (int k = 0; k < 2; k++) begin
          for (int i = 1; i < 16; i++) begin
            int wait_cycles;
            if (shards[r][k].starved_by[q][i]) continue;
            wait_cycles = int'(shards[r][k].seen_by[q][i] - shards[r][k].seen_by[q][i-1] - 1);
            measured++;
            if (wait_cycles > trial_worst) begin
              trial_worst = wait_cycles;
              where = $sformatf("link %0d, flit %0d of chunk %0d, edges %0d to %0d", q, i, shards[r][k].chunk,
                                shards[r][k].seen_by[q][i-1], shards[r][k].seen_by[q][i]);
            end
            if (wait_cycles > PULL_WAIT_BOUND) begin
              fail($sformatf("%s: link %0d waited %0d cycles for flit %0d of chunk %0d, above %0d, edges %0d to %0d",
                             case_name, q, wait_cycles, i, shards[r][k].chunk, PULL_WAIT_BOUND,
                             shards[r][k].seen_by[q][i-1], shards[r][k].seen_by[q][i]));
            end
          end
        end
      end
      $display("BENCH %s: worst wait %0d cycles (%s)", case_name, trial_worst, where);
      if (trial_worst > worst) worst = trial_worst;
      end_case();
    end
    $display("BENCH pull wait with every port pulling bank 0: worst %0d cycles over %0d flits, bound %0d", worst,
             measured, PULL_WAIT_BOUND);
    if (measured == 0) fail("the pull wait with every port pulling bank 0 was measured on no flit");
    drain(0);
  endtask

  // ---------------------------------------------------------------- reset
  // Each link's first flit after a reset must go with the first credit returned.
  task automatic check_first_flit(input int p);
    longint due;
    due = pin_release_edge + RESET_CREDIT_EDGE + 1;
    while (first_sent_edge[p] < 0 && cycle < due + 4) step(1);
    if (first_sent_edge[p] != due) begin
      fail($sformatf("link %0d: first flit after reset sampled at edge %0d, the first credit allows edge %0d",
                     p, first_sent_edge[p], due));
    end
  endtask

  // The earliest egress flit after reset is sampled downstream at a fixed edge.
  task automatic check_first_egress(input int q);
    longint due;
    due = pin_release_edge + 1 + RESET_FIRST_EGRESS;
    while (first_egress_edge[q] < 0 && cycle < due + 20) step(1);
    if (first_egress_edge[q] != due) begin
      fail($sformatf("link %0d: first egress flit after reset sampled at edge %0d, expected at %0d", q,
                     first_egress_edge[q], due));
    end
  endtask

  // Every egress partner holds its credits while shards are offered to every
  // link, so each link must stop at exactly EG_CREDITS flits.
  task automatic check_fresh_egress_credits(input string when);
    longint quiet_from;
    for (int q = 0; q < link_count; q++) ds_mode[q] = DS_HOLD;
    configure(1, 8'hFF, 1, 8, 8);
    for (int r = 0; r < link_count; r++) begin
      for (int k = 0; k < 2; k++) begin
        traffic.fill_payload(16, DATA_NORMAL);
        traffic.send_shard(r, 1, 4 * r + 2 * k + r % 2, 16);
      end
    end
    quiet_from = cycle;
    while (cycle - quiet_from < 60) begin
      if (eg_valid !== '0) quiet_from = cycle;
      step(1);
    end
    for (int q = 0; q < link_count; q++) begin
      if (ds_outstanding[q] != EG_CREDITS) begin
        fail($sformatf("link %0d sent %0d flits %s, where the credit count restarts at %0d", q,
                       ds_outstanding[q], when, EG_CREDITS));
      end
    end
    drain(0);
  endtask

  task automatic test_reset();
    longint at;
    longint written;
    // The first flit on each link goes with the first credit after reset: a
    // table write followed at once by data of its group on the same link. The
    // one-flit shard behind link 0's write is the earliest egress flit.
    reset_dut(RESET_MIN_PULSE);
    for (int p = 0; p < 2; p++) traffic.table_write(p, 2, 8'h03, 1, 0, 1, 0, 0);
    traffic.fill_payload(1, DATA_NORMAL);
    traffic.send_shard(0, 2, 0, 1);
    traffic.fill_payload(3, DATA_NORMAL);
    traffic.send_shard(1, 2, 1, 3);
    wait_reset_done();
    check_first_flit(0);
    check_first_flit(1);
    check_first_egress(1);
    drain(0);

    // The earliest egress flit from another link: link 2's one-flit shard
    // sampled at the edge at which link 0's write is applied.
    reset_dut(RESET_MIN_PULSE);
    traffic.table_write(0, 2, 8'h07, 1, 0, 1, 0, 0);
    traffic.fill_payload(1, DATA_NORMAL);
    traffic.send_shard(2, 2, 1, 1, cycle + 1 + RESET_MIN_PULSE + RESET_CREDIT_EDGE + TABLE_TAKE_EDGES + TABLE_CHECK_EDGES);
    wait_reset_done();
    check_first_flit(0);
    check_first_egress(0);
    check_first_egress(1);
    drain(0);
    restart();
    configure(0, 8'h03, 0, 0, 8);
    configure(1, 8'hFF, 1, 8, 8);

    // every buffer full and unchanged for a while, behind shards whose targets
    // hold their credits, so that gated buffer entries must still reset
    for (int q = 0; q < link_count; q++) ds_mode[q] = DS_HOLD;
    for (int r = 0; r < link_count; r++) begin
      for (int k = 0; k < 4; k++) begin
        traffic.fill_payload(4, DATA_NORMAL);
        traffic.send_shard(r, 1, 4 * r + r % 4, 4);
      end
    end
    for (int wait_edges = 0; wait_edges < 300; wait_edges++) begin
      bit full;
      full = 1;
      for (int p = 0; p < link_count; p++) if (tx_credits[p] != 0) full = 0;
      if (full) break;
      step(1);
    end
    step(40);
    reset_dut(RESET_MIN_PULSE);
    for (int q = 0; q < link_count; q++) ds_mode[q] = DS_PROMPT;
    wait_reset_done();
    wait_credits_home();
    step(4);
    if (mgmt_idle !== 1'b1) fail("mgmt_idle low after a reset with every buffer full");
    configure(0, 8'h03, 0, 0, 8);
    configure(1, 8'hFF, 1, 8, 8);

    // hold a slot in bank 3, then run traffic on banks 0 to 2 with link 5 owing credits
    traffic.fill_payload(4, DATA_NORMAL);
    traffic.send_contribution(0, 0, 3, 4);
    wait_link_home(0, 30);
    ds_mode[5] = DS_HOLD;
    for (int r = 0; r < link_count; r++) begin
      for (int k = 0; k < 6; k++) begin
        traffic.fill_payload(8, DATA_NORMAL);
        traffic.send_shard(r, 1, 4 * ((r + k) % 8) + k % 3, 8);
      end
    end
    step(120);
    if (ds_outstanding[5] == 0) fail("no egress credits outstanding before the reset");
    reset_dut(RESET_MIN_PULSE + 1);
    ds_mode[5] = DS_PROMPT;
    wait_reset_done();
    wait_credits_home();
    step(4);
    if (mgmt_idle !== 1'b1) fail("mgmt_idle low after reset");

    // the held slot and group 0 are gone: a new group 0 reuses that slot
    configure(0, 8'h0C, 0, 0, 8);
    for (int r = 2; r < 4; r++) begin
      traffic.fill_payload(4, DATA_NORMAL);
      traffic.send_contribution(r, 0, 3, 4);
    end
    drain(0);

    // the egress credit count restarted at EG_CREDITS
    configure(2, 8'h21, 1, 8, 1);
    ds_mode[5] = DS_HOLD;
    traffic.fill_payload(16, DATA_NORMAL);
    traffic.send_shard(0, 2, 0, 16);
    step(100);
    if (ds_outstanding[5] != EG_CREDITS) begin
      fail($sformatf("link 5 sent %0d flits on a fresh credit count of %0d", ds_outstanding[5], EG_CREDITS));
    end
    ds_mode[5] = DS_PROMPT;
    drain(0);

    restart();

    // Credits owed on both sides: three flits of link 2 wait in its buffer
    // behind a first flit whose slot rank 1 holds, and the partner of egress
    // link 6 holds seven flits, while shards run on the other links. After
    // the reset each upstream partner must get exactly its credits back, and
    // each egress link must start again at EG_CREDITS.
    configure(4, 8'h06, 0, 0, 4);
    configure(5, 8'h41, 1, 4, 4);
    configure(1, 8'hB8, 1, 8, 8);
    traffic.fill_payload(16, DATA_NORMAL);
    traffic.send_contribution(1, 4, 0, 16);
    traffic.tx_queue[1][1].gap = 400;
    while (traffic.tx_queue[1].size() == 16) step(1);
    step(10);
    traffic.fill_payload(16, DATA_NORMAL);
    traffic.send_contribution(2, 4, 0, 16);
    while (traffic.tx_queue[2].size() > 4) traffic.tx_queue[2].pop_back();
    ds_mode[6] = DS_HOLD;
    traffic.fill_payload(7, DATA_NORMAL);
    traffic.send_shard(0, 5, 1, 7);
    for (int r = 3; r < link_count; r++) begin
      if (r == 6) continue;
      for (int k = 0; k < 3; k++) begin
        traffic.fill_payload(16, DATA_NORMAL);
        traffic.send_shard(r, 1, 4 * ((r + k) % 8) + k % 4, 16);
      end
    end
    while (ds_outstanding[6] != 7 || traffic.tx_queue[2].size() != 0) step(1);
    step(12);
    if (tx_credits[2] != IG_CREDITS - 3 || ds_outstanding[6] != 7) begin
      fail($sformatf("before the reset link 2 holds %0d credits and egress link 6 owes %0d, expected %0d and 7",
                     tx_credits[2], ds_outstanding[6], IG_CREDITS - 3));
    end
    reset_dut(RESET_MIN_PULSE);
    ds_mode[6] = DS_PROMPT;
    wait_reset_done();
    check_fresh_egress_credits("after a reset with seven credits owed");

    // Reset latency: mgmt_error, set by a dropped flit, stays high until the
    // block's reset acts (checked at every edge), and the egress counts start
    // again after noise on eg_credit through the block's reset.
    restart();
    traffic.send_raw(3, make_side(OP_SHARD, 9, 3, 0, 1'b1), 32'h3C00_3C00, 0, 1);
    while (!error_seen) step(1);
    step(5);
    reset_dut(RESET_MIN_PULSE + 5);
    wait_reset_done();
    check_fresh_egress_credits("after eg_credit noise through the reset");

    // A reset that reaches the block while table writes from every link wait
    // for the shared port or are in its check: no entry survives it. The writes
    // are sampled at one edge before the partners' reset, so the block's reset
    // comes RESET_DELAY + 1 edges after them at the earliest.
    for (int offset = RESET_DELAY + 1; offset <= TABLE_TAKE_EDGES + (LINKS - 1) * TABLE_PORT_EDGES + TABLE_CHECK_EDGES + 1; offset++) begin
      restart();
      written = cycle + RESET_DELAY + 8;
      for (int p = 0; p < link_count; p++) begin
        traffic.table_write(p, 8 + p, (8'd1 << p) | (8'd1 << ((p + 1) % LINKS)), 1, 2 * p, 2, written, 0);
      end
      while (cycle < written + offset - RESET_DELAY - 2) step(1);
      reset_dut(RESET_MIN_PULSE);
      wait_reset_done();
      for (int p = 0; p < link_count; p++) traffic.send_raw(p, make_side(OP_SHARD, 8 + p, p, p, 1'b1), 32'h4000_4000, 0, 1);
      drain(1);
    end
    restart();
    configure(9, 8'h06, 1, 2, 2);
    traffic.fill_payload(3, DATA_NORMAL);
    traffic.send_shard(1, 9, 2, 3);
    drain(0);

    // a shortest reset in mid-traffic with table writes sent with the first
    // credits after it
    configure(1, 8'hFF, 1, 9, 7);
    for (int r = 0; r < link_count; r++) begin
      traffic.fill_payload(8, DATA_NORMAL);
      traffic.send_shard(r, 1, 4 * (r % 7) + 1, 8);
    end
    step(12);
    reset_dut(RESET_MIN_PULSE);
    traffic.table_write(0, 2, 8'h03, 1, 0, 1, 0, 0);
    traffic.table_write(1, 2, 8'h03, 1, 0, 1, 0, 0);
    traffic.fill_payload(5, DATA_NORMAL);
    traffic.send_shard(0, 2, 0, 5);
    traffic.fill_payload(3, DATA_NORMAL);
    traffic.send_shard(1, 2, 1, 3);
    wait_reset_done();
    check_first_flit(0);
    check_first_flit(1);
    drain(0);

    // a data flit sent with the first credit after reset finds an empty table
    reset_dut(RESET_MIN_PULSE);
    traffic.send_raw(1, make_side(OP_SHARD, 2, 1, 2, 1'b1), 32'h4000_4000, 0, 1);
    wait_reset_done();
    check_first_flit(1);
    drain(1);
    reset_busy_last_slot();
    shift_in_traffic();
  endtask

  // ---------------------------------------------------------------- slot busy at reset
  // Slot 15 of bank 3 holds a shard whose target returns no credits when the
  // reset starts. After the reset the slot must be free for a new shard, and
  // the block idle.
  task automatic reset_busy_last_slot();
    restart();
    configure(3, 8'h03, 1, 15, 1);
    ds_mode[1] = DS_HOLD;
    traffic.fill_payload(16, DATA_NORMAL);
    traffic.send_shard(0, 3, 3, 16);
    while (ds_outstanding[1] < EG_CREDITS) step(1);
    step(30);
    reset_dut(RESET_MIN_PULSE);
    wait_reset_done();
    ds_mode[1] = DS_PROMPT;
    wait_credits_home();
    configure(3, 8'h03, 1, 15, 1);
    start_case("a shard in slot 15 of bank 3 after a reset that found it busy");
    traffic.fill_payload(4, DATA_NORMAL);
    traffic.send_shard(0, 3, 3, 4);
    drain(0, 400);
    end_case();
  endtask

  // ---------------------------------------------------------------- scan shift in mid-traffic
  // Short chunks have one or two flits, so that shift finds many first
  // flits on their way to claim slots.
  function automatic int traffic_length(input bit short);
    if (short) return $urandom_range(2, 1);
    return $urandom_range(3) == 0 ? 16 : $urandom_range(15, 1);
  endfunction

  // Every link contributes to a few chunks of the reduce group, which has
  // four slots per bank, and sources three shards of the all-gather group,
  // which has eight, each link in its own order.
  task automatic mixed_traffic(input int reduce_group, input int gather_group, input bit short);
    item_t items[LINKS][$];
    int    chunks[$];
    int    picked;
    for (int c = 0; c < 4 * BANKS && c < 32; c++) chunks.push_back(c);
    chunks.shuffle();
    picked = $urandom_range(6, 3);
    for (int u = 0; u < picked; u++) begin
      item_t item;
      item.group  = reduce_group;
      item.chunk  = chunks[u];
      item.length = traffic_length(short);
      item.gather = 0;
      for (int p = 0; p < link_count; p++) items[p].push_back(item);
    end
    chunks.delete();
    for (int c = 0; c < 8 * BANKS && c < 32; c++) chunks.push_back(c);
    chunks.shuffle();
    for (int u = 0; u < 3 * LINKS && u < chunks.size(); u++) begin
      item_t item;
      item.group  = gather_group;
      item.chunk  = chunks[u];
      item.length = traffic_length(short);
      item.gather = 1;
      items[u % LINKS].push_back(item);
    end
    for (int p = 0; p < link_count; p++) begin
      items[p].shuffle();
      foreach (items[p][i]) begin
        traffic.fill_payload(items[p][i].length, $urandom_range(1) ? DATA_ORDER : DATA_NORMAL);
        if (items[p][i].gather) traffic.send_shard(p, items[p][i].group, items[p][i].chunk, items[p][i].length);
        else traffic.send_contribution(p, items[p][i].group, items[p][i].chunk, items[p][i].length);
      end
    end
  endtask

  // Raises scan_en for the given edges with ig_valid and eg_credit low, then
  // starts a shortest reset gap edges after scan_en falls.
  task automatic scan_shift(input int edges, input int gap);
    shift_request = edges;
    while (shift_request != 0) step(1);
    step(gap);
    reset_dut(RESET_MIN_PULSE);
  endtask

  // Shift at a random edge of mixed traffic, for a random number of edges.
  // The flits in flight are forgotten at the reset that follows, which must
  // leave the block as after any other reset: the first flit goes with the
  // first credit, and new traffic in the same slots is checked in full.
  task automatic shift_in_traffic();
    restart();
    configure(12, 8'hFF, 0, 0, 4);
    configure(13, 8'hFF, 1, 4, 8);
    for (int round = 0; round < SHIFT_ROUNDS; round++) begin
      int edges;
      int gap;
      mixed_traffic(12, 13, 1);
      step($urandom_range(SHIFT_LATEST_START, 2));
      if (traffic.outstanding.size() == 0) fail("bench: no traffic in flight when shift starts");
      edges = $urandom_range(SHIFT_MAX_EDGES, SHIFT_MIN_EDGES);
      gap   = $urandom_range(SHIFT_RESET_GAP);
      $display("BENCH shift round %0d: scan_en high at edges %0d to %0d, rst_n low from edge %0d, %0d records in flight",
               round, cycle + 2, cycle + 1 + edges, cycle + 2 + edges + gap, traffic.outstanding.size());
      scan_shift(edges, gap);
      for (int p = 0; p < link_count; p++) begin
        traffic.table_write(p, 12, 8'hFF, 0, 0, 4, 0, 0);
        traffic.table_write(p, 13, 8'hFF, 1, 4, 8, 0, 0);
      end
      wait_reset_done();
      for (int p = 0; p < link_count; p++) check_first_flit(p);
      wait_table_idle();
      mixed_traffic(12, 13, 0);
      drain(0);
    end
  endtask

  // ---------------------------------------------------------------- all-gather at the credit loop
  // Every link sources four 16-flit shards per collective, chunks p, p + 8,
  // p + 16 and p + 24, in eight collectives alternating between two groups,
  // each flit as soon as it holds a credit. Every egress partner follows the
  // loop table, so with EG_CREDITS as long as the loop a port must pull
  // ahead at the rate credits return to keep its link busy.
  task automatic test_gather();
    int     count;
    longint first;
    longint from;
    longint upto;
    real    percent;

    restart();
    count = (32 + BANKS - 1) / BANKS;
    configure(9, 8'hFF, 1, 0, count);
    configure(10, 8'hFF, 1, count, count);
    for (int q = 0; q < link_count; q++) ds_mode[q] = DS_LOOP;
    for (int collective = 0; collective < 8; collective++) begin
      for (int r = 0; r < link_count; r++) begin
        for (int k = 0; k < 4; k++) begin
          traffic.fill_payload(16, DATA_NORMAL);
          traffic.send_shard(r, 9 + collective % 2, r + 8 * k, 16, 0, collective);
        end
      end
    end
    drain(0, 40000);

    // from 300 cycles after the first egress flit to 100 cycles before the
    // first link runs out of work
    first = first_egress_edge[0];
    upto  = ds_last_flit[0];
    for (int q = 1; q < link_count; q++) begin
      if (first_egress_edge[q] < first) first = first_egress_edge[q];
      if (ds_last_flit[q] < upto) upto = ds_last_flit[q];
    end
    from = first + 300;
    upto = upto - 100;
    percent = window_percent(1, from, upto, LINKS);
    $display("BENCH gather at the credit loop: %0d banks, %0d credits, pulse sampled %0d edges after the load, window %0d to %0d",
             BANKS, EG_CREDITS, loop_credit_edge, from, upto);
    if (upto - from < 1000) fail("gather window shorter than 1,000 cycles");
    $display("FIGURE gather_link_pct %0.2f", percent);
    if (percent < real'(GATHER_LINK_GOAL)) begin
      fail($sformatf("egress links busy in %0.2f %% of cycles with the partner of the credit loop, below %0d %%",
                     percent, GATHER_LINK_GOAL));
    end
  endtask

  // ---------------------------------------------------------------- random
  task automatic random_phase(inout int groups[$]);
    int         slot;
    int         group_count;
    int         ids[$];
    logic [7:0] masks[4];
    bit         gathers[4];
    int         counts[4];
    int         collectives;
    for (int i = 0; i < groups.size(); i++) configure(groups[i], 8'h00, 0, 0, 0);
    groups.delete();
    for (int g = 0; g < 16; g++) ids.push_back(g);
    ids.shuffle();
    group_count = $urandom_range(4, 1);
    slot = 0;
    for (int k = 0; k < group_count; k++) begin
      int room;
      room = 16 - slot - (group_count - 1 - k);
      counts[k]  = $urandom_range(room < 8 ? room : 8, 1);
      masks[k]   = 8'($urandom_range(255, 1));
      gathers[k] = 1'($urandom_range(1));
      groups.push_back(ids[k]);
      configure(ids[k], masks[k], gathers[k], slot, counts[k]);
      slot += counts[k];
    end
    for (int p = 0; p < link_count; p++) begin
      tx_throttle[p]   = $urandom_range(3) == 0 ? $urandom_range(60) : 0;
      ds_mode[p]       = $urandom_range(1) ? DS_PROMPT : DS_RANDOM;
      ds_return_pct[p] = $urandom_range(90, 20);
    end
    collectives = $urandom_range(3, 1);
    for (int collective = 0; collective < collectives; collective++) begin
      item_t items[LINKS][$];
      for (int k = 0; k < group_count; k++) begin
        int chunks[$];
        int used;
        for (int c = 0; c < 4 * counts[k]; c++) chunks.push_back(c);
        chunks.shuffle();
        used = $urandom_range(chunks.size() < 5 ? chunks.size() : 5, 1);
        for (int u = 0; u < used; u++) begin
          item_t item;
          item.group  = ids[k];
          item.chunk  = chunks[u];
          item.length = $urandom_range(3) == 0 ? 16 : $urandom_range(15, 1);
          item.gather = gathers[k];
          if (gathers[k]) begin
            int members[$];
            for (int p = 0; p < link_count; p++) if (masks[k][p]) members.push_back(p);
            members.shuffle();
            items[members[0]].push_back(item);
          end else begin
            for (int p = 0; p < link_count; p++) if (masks[k][p]) items[p].push_back(item);
          end
        end
      end
      for (int p = 0; p < link_count; p++) begin
        items[p].shuffle();
        foreach (items[p][i]) begin
          traffic.fill_payload(items[p][i].length, $urandom_range(9) == 0 ? DATA_WIDE : ($urandom_range(1) ? DATA_ORDER : DATA_NORMAL));
          if (items[p][i].gather) traffic.send_shard(p, items[p][i].group, items[p][i].chunk, items[p][i].length);
          else traffic.send_contribution(p, items[p][i].group, items[p][i].chunk, items[p][i].length);
        end
      end
    end

    // brief credit holds on random egress links while the traffic runs
    while (!tx_empty()) begin
      int port;
      port = $urandom_range(7);
      if ($urandom_range(99) < 5) begin
        ds_mode[port] = DS_HOLD;
        step($urandom_range(120, 20));
        ds_mode[port] = DS_PROMPT;
      end
      step(10);
    end
    drain(0);
    for (int p = 0; p < link_count; p++) tx_throttle[p] = 0;
  endtask

  task automatic test_random();
    int groups[$];
    reset_dut(RESET_MIN_PULSE);
    wait_reset_done();
    for (int phase = 0; phase < 7; phase++) random_phase(groups);
  endtask

  // ==========================================================================
  // Partners at each edge
  // ==========================================================================

  // Inputs change only just after a rising edge, as from the partners' registers.
  always @(posedge core_clk) begin
    clock_edge();
    rst_n     <= drive_reset_n;
    scan_en   <= drive_scan_en;
    ig_valid  <= drive_valid;
    ig_data   <= drive_data;
    ig_side   <= drive_side;
    eg_credit <= drive_credit;
  end

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int seed;
    traffic              = new();
    started              = 0;
    link_count           = LINKS;
    row_limit            = MAX_ROWS;
    cycle                = 0;
    failures             = 0;
    last_activity        = 0;
    reset_request        = 0;
    reset_driven         = 0;
    shift_request        = 0;
    shift_held           = 0;
    shift_seen           = 0;
    reset_acted          = 0;
    pin_low_recent       = '0;
    pin_release_edge     = -100;
    reset_output_failed  = 0;
    error_held           = 0;
    reset_idle_failed    = 0;
    pin_low_edge         = -100;
    release_edge         = -10;
    flits_since_release  = 0;
    started_records      = 0;
    gather_latency_worst = 0;
    reduce_latency_worst = 0;
    gather_measured      = 0;
    reduce_measured      = 0;
    pull_wait_worst      = 0;
    pull_wait_measured   = 0;
    results_checked      = 0;
    shards_checked       = 0;
    error_allowed        = 0;
    error_seen           = 0;
    error_deadline       = 0;
    busy_run             = 0;
    cycle_limit          = 200000;
    for (int p = 0; p < link_count; p++) begin
      tx_credits[p]        = IG_CREDITS;
      tx_throttle[p]       = 0;
      tx_sent_total[p]     = 0;
      tx_returned_total[p] = 0;
      first_sent_edge[p]   = -1;
      first_egress_edge[p] = -1;
      tx_last_edge[p]      = 0;
      for (int k = 0; k < 3; k++) tx_sent_lag[p][k] = 0;
      ds_outstanding[p]    = 0;
      ds_mode[p]           = DS_PROMPT;
      ds_return_pct[p]     = 50;
      ds_last_flit[p]      = 0;
      ds_taken_recent[p]   = '0;
      mon_open[p]          = 0;
      mon_trailer_due[p]   = 0;
      mon_rows[p]          = 0;
      mon_stall[p]         = 0;
      credit_empty_edge[p] = -1;
      gap_watch[p]         = 0;
      gap_prev[p]          = -1;
      gap_prev_end[p]      = 0;
      gap_between[p]       = 0;
      gap_inside[p]        = 0;
      gap_worst[p]         = 0;
      gap_where[p]         = "";
    end
    case_logging         = 0;
    case_dumped          = 0;
    case_name            = "";
    port_reset();
    busy_history.push_back(0);
    accept_history.push_back(0);

    // reset is applied from the first edge
    drive_reset_n = 1'b0;
    drive_scan_en = 1'b0;
    drive_valid   = '0;
    drive_data    = '0;
    drive_side    = '0;
    drive_credit  = '0;
    rst_n         = 1'b0;
    ig_valid      = '0;
    ig_data       = '0;
    ig_side       = '0;
    eg_credit     = '0;
    scan_en       = 1'b0;
    scan_in       = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("credit_edge=%d", loop_credit_edge)) loop_credit_edge = LOOP_CREDIT_EDGE;

    if (!(test_name inside {"workload", "latency", "fp", "hazard", "reuse", "table", "errors", "starve", "reset",
                            "random", "gather"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    if (loop_credit_edge < 2 || loop_credit_edge > 33) begin
      fail($sformatf("credit_edge %0d outside 2 to 33", loop_credit_edge));
      finish_run();
    end
    started = 1;
  end

  // Each run has its own process, so that each compiles to a function of its own.
  initial begin wait (started); if (test_name == "workload") begin cycle_limit = 60000; test_workload(); end_run(); end end
  initial begin wait (started); if (test_name == "latency")  begin cycle_limit = 30000; test_latency();  end_run(); end end
  initial begin wait (started); if (test_name == "fp")       begin cycle_limit = 60000; test_fp();       end_run(); end end
  initial begin wait (started); if (test_name == "hazard")   begin cycle_limit = 60000; test_hazard();   end_run(); end end
  initial begin wait (started); if (test_name == "reuse")    begin cycle_limit = 30000; test_reuse();    end_run(); end end
  initial begin wait (started); if (test_name == "table")    begin cycle_limit = 30000; test_table();    end_run(); end end
  initial begin wait (started); if (test_name == "errors")   begin cycle_limit = 30000; test_errors();   end_run(); end end
  initial begin wait (started); if (test_name == "starve")   begin cycle_limit = 30000; test_starve();   end_run(); end end
  initial begin wait (started); if (test_name == "reset")    begin cycle_limit = 30000; test_reset();    end_run(); end end
  initial begin wait (started); if (test_name == "random")   begin cycle_limit = 60000; test_random();   end_run(); end end
  initial begin wait (started); if (test_name == "gather")   begin cycle_limit = 30000; test_gather();   end_run(); end end

endmodule
