// ============================================================================
// ccr.sv : collective chunk router top
// ============================================================================

module ccr
  import ccr_pkg::*;
#(
  parameter int NUM_BANKS  = 4,
  parameter int EG_CREDITS = 12
) (
  input  logic [7:0]   ig_valid,
  input  logic [255:0] ig_data,
  input  logic [127:0] ig_side,
  output logic [7:0]   ig_credit,
  output logic [7:0]   eg_valid,
  output logic [255:0] eg_data,
  output logic [127:0] eg_side,
  input  logic [7:0]   eg_credit,
  input  logic         core_clk,
  input  logic         rst_n,
  output logic         mgmt_error,
  output logic         mgmt_idle,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int ERROR_WIDTH = 3 * NUM_LINKS + 1 + 2 * NUM_BANKS + NUM_LINKS;

  // ==========================================================================
  // Reset
  // ==========================================================================

  // Sampled beside the pin with no logic in front, then once more in each
  // unit, so that the pin's input budget only has to reach this register.
  (* keep *) logic reset_pin_n;

  (* keep *) always_ff @(posedge core_clk) begin
    reset_pin_n <= rst_n;
  end

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  // ingress to group table
  logic         [NUM_LINKS-1:0][3:0] table_group;
  group_entry_t [NUM_LINKS-1:0]      table_entry;
  table_write_t [NUM_LINKS-1:0]      table_write;
  logic         [NUM_LINKS-1:0]      table_write_done;
  logic         [NUM_LINKS-1:0]      input_data;
  logic         [NUM_LINKS-1:0][3:0] input_group;
  logic         [NUM_LINKS-1:0][NUM_GROUPS-1:0] held_groups;

  // ingress to banks
  request_t [NUM_LINKS-1:0]                 head;
  logic     [NUM_LINKS-1:0]                 head_valid;
  logic     [NUM_BANKS-1:0][NUM_LINKS-1:0]  bank_req_full;
  logic     [NUM_LINKS-1:0][NUM_BANKS-1:0]  link_req_full;

  // banks to egress
  lane_t     [NUM_BANKS-1:0][1:0] bank_lane;
  lane_tag_t [NUM_BANKS-1:0][1:0] bank_lane_tag_next;
  ready_t [NUM_BANKS-1:0]      bank_ready;
  found_t [NUM_BANKS-1:0]      bank_found;
  pull_t  [NUM_LINKS-1:0]      pull;
  done_t  [NUM_LINKS-1:0]      take;
  done_t  [NUM_LINKS-1:0]      done;

  // status
  logic [NUM_BANKS-1:0][NUM_GROUPS-1:0] bank_group_busy;
  logic [NUM_GROUPS-1:0]                group_busy;
  logic [NUM_BANKS-1:0][NUM_GROUPS-1:0] bank_request_groups;
  logic [NUM_GROUPS-1:0]                request_groups;
  logic [NUM_LINKS-1:0]                 ingress_idle;
  logic [NUM_BANKS-1:0]                 bank_idle;
  logic [NUM_LINKS-1:0]                 egress_idle;
  logic [NUM_LINKS-1:0][2:0]            ingress_error;
  logic                                 table_error;
  logic [NUM_BANKS-1:0][1:0]            bank_error;
  logic [NUM_LINKS-1:0]                 egress_error;

  always_comb begin
    for (int p = 0; p < NUM_LINKS; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        link_req_full[p][b] = bank_req_full[b][p];
      end
    end
  end

  always_comb begin
    group_busy     = '0;
    request_groups = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      group_busy     = group_busy | bank_group_busy[b];
      request_groups = request_groups | bank_request_groups[b];
    end
  end

  // ==========================================================================
  // Ingress links
  // ==========================================================================

  for (genvar p = 0; p < NUM_LINKS; p++) begin : g_ingress
    ccr_ingress #(
      .LINK      (p),
      .NUM_BANKS (NUM_BANKS)
    ) u_ingress (
      .clk              (core_clk),
      .rst_n            (reset_pin_n),
      .scan_en          (scan_en),
      .link_valid       (ig_valid[p]),
      .link_data        (ig_data[32*p+:32]),
      .link_side        (ig_side[16*p+:16]),
      .link_credit      (ig_credit[p]),
      .table_group      (table_group[p]),
      .table_entry      (table_entry[p]),
      .table_write      (table_write[p]),
      .table_write_done (table_write_done[p]),
      .input_data       (input_data[p]),
      .input_group      (input_group[p]),
      .held_groups      (held_groups[p]),
      .head             (head[p]),
      .head_valid       (head_valid[p]),
      .req_full         (link_req_full[p]),
      .idle             (ingress_idle[p]),
      .error            (ingress_error[p])
    );
  end

  // ==========================================================================
  // Group table
  // ==========================================================================

  ccr_group_table u_group_table (
    .clk            (core_clk),
    .rst_n          (reset_pin_n),
    .scan_en        (scan_en),
    .read_group     (table_group),
    .read_entry     (table_entry),
    .write          (table_write),
    .write_done     (table_write_done),
    .input_data     (input_data),
    .input_group    (input_group),
    .held_groups    (held_groups),
    .group_busy     (group_busy),
    .request_groups (request_groups),
    .error          (table_error)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    ccr_bank #(
      .BANK      (b),
      .NUM_BANKS (NUM_BANKS)
    ) u_bank (
      .clk            (core_clk),
      .rst_n          (reset_pin_n),
      .scan_en        (scan_en),
      .head           (head),
      .head_valid     (head_valid),
      .req_full       (bank_req_full[b]),
      .lane           (bank_lane[b]),
      .lane_tag_next  (bank_lane_tag_next[b]),
      .ready          (bank_ready[b]),
      .found          (bank_found[b]),
      .pull           (pull),
      .take           (take),
      .done           (done),
      .group_busy     (bank_group_busy[b]),
      .request_groups (bank_request_groups[b]),
      .idle           (bank_idle[b]),
      .error          (bank_error[b])
    );
  end

  // ==========================================================================
  // Egress ports
  // ==========================================================================

  for (genvar q = 0; q < NUM_LINKS; q++) begin : g_egress
    ccr_egress #(
      .PORT       (q),
      .NUM_BANKS  (NUM_BANKS),
      .EG_CREDITS (EG_CREDITS)
    ) u_egress (
      .clk            (core_clk),
      .rst_n          (reset_pin_n),
      .scan_en        (scan_en),
      .lanes          (bank_lane),
      .lane_tags_next (bank_lane_tag_next),
      .ready          (bank_ready),
      .found          (bank_found),
      .pull           (pull[q]),
      .take           (take[q]),
      .done           (done[q]),
      .link_valid     (eg_valid[q]),
      .link_data      (eg_data[32*q+:32]),
      .link_side      (eg_side[16*q+:16]),
      .link_credit    (eg_credit[q]),
      .idle           (egress_idle[q]),
      .error          (egress_error[q])
    );
  end

  // ==========================================================================
  // Management
  // ==========================================================================

  ccr_error #(
    .WIDTH (ERROR_WIDTH)
  ) u_error (
    .clk        (core_clk),
    .rst_n      (reset_pin_n),
    .check      ({egress_error, bank_error, table_error, ingress_error}),
    .mgmt_error (mgmt_error)
  );

  // registered on the ungated clock beside its pin
  always_ff @(posedge core_clk) begin
    if (!reset_pin_n) begin
      mgmt_idle <= 1'b0;
    end else begin
      mgmt_idle <= &ingress_idle && &bank_idle && &egress_idle;
    end
  end

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched in the netlist, so the RTL ties the outputs low.
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out    = '0;

endmodule
