// ==========================================================================
// ptf_bank.sv  Bank partition, one sensor quadrant
// ==========================================================================

module ptf_bank
  import ptf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [LANES-1:0]             hit_valid,
  input  logic [LANES*HIT_W-1:0]       hit_data,
  output logic [LANES-1:0]             hit_ready,
  output logic [EDGE_W-1:0]            edge_east_out,
  output logic [EDGE_W-1:0]            edge_south_out,
  output logic [COUNT_W-1:0]           edge_corner_out,
  input  logic [EDGE_W-1:0]            edge_east_in,
  input  logic [EDGE_W-1:0]            edge_south_in,
  input  logic [COUNT_W-1:0]           edge_corner_in,
  output logic [SURV_LANES-1:0]        surv_valid,
  output logic [SURV_LANES*ADDR_W-1:0] surv_addr,
  output logic [SURV_LANES*TS_W-1:0]   surv_ts,
  input  logic                         cfg_enable,
  input  logic [THR_W-1:0]             cfg_thr_offset,
  input  logic [7:0]                   cfg_thr_gain,
  input  logic [7:0]                   cfg_mask_limit,
  output logic [THR_W-1:0]             sts_threshold,
  output logic [GROUPS-1:0]            sts_mask,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                         test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                   scan_out
);

  // --------------------------------------------------------------------------
  // Reset and ready
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic ready_q;
  logic [7:0] mask_limit_q;

  // The top delivers a synchronized reset, retimed here before its tree
  always_ff @(posedge clk) begin
    core_rst_n   <= rst_n;
    ready_q      <= rst_n & cfg_enable;
    mask_limit_q <= cfg_mask_limit;
  end

  assign hit_ready = {LANES{ready_q}};

  // Chains are stitched in the flow
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  logic [LANES-1:0]              lane_valid;
  logic [LANES-1:0][HIT_W-1:0]   lane_hit;
  logic [CELLS-1:0]              entry_row;
  logic                          entry_any;
  logic [CELLS-1:0]              stored_row;
  logic [CELLS-1:0]              leaving_row;
  logic                          read_live;
  logic [LANES-1:0]              delayed_valid;
  logic [LANES-1:0][HIT_W-1:0]   delayed_hit;
  logic [CELLS-1:0][COUNT_W-1:0] count_aligned;
  logic [GROUPS-1:0]             aligned_loaded;
  logic [THR_W-1:0]              threshold;
  logic                          threshold_changed;
  logic [CELLS-1:0]              pass;

  ptf_bank_intake u_intake (
    .clk        (clk),
    .scan_en    (scan_en),
    .ready      (ready_q),
    .hit_valid  (hit_valid),
    .hit_data   (hit_data),
    .lane_valid (lane_valid),
    .lane_hit   (lane_hit)
  );

  ptf_bank_memory u_memory (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .stored_row    (stored_row),
    .lane_valid    (lane_valid),
    .lane_hit      (lane_hit),
    .leaving_row   (leaving_row),
    .delayed_valid (delayed_valid),
    .delayed_hit   (delayed_hit),
    .read_live     (read_live)
  );

  ptf_bank_window u_window (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .lane_valid      (lane_valid),
    .lane_hit        (lane_hit),
    .leaving_row     (leaving_row),
    .leaving_live    (read_live),
    .entry_row       (entry_row),
    .entry_any       (entry_any),
    .stored_row      (stored_row),
    .count_aligned   (count_aligned),
    .aligned_loaded  (aligned_loaded),
    .edge_east_out   (edge_east_out),
    .edge_south_out  (edge_south_out),
    .edge_corner_out (edge_corner_out)
  );

  ptf_bank_threshold u_threshold (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .entry_row         (entry_row),
    .entry_any         (entry_any),
    .cfg_thr_offset    (cfg_thr_offset),
    .cfg_thr_gain      (cfg_thr_gain),
    .threshold         (threshold),
    .threshold_changed (threshold_changed)
  );

  ptf_bank_neighborhood u_neighborhood (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .count_aligned     (count_aligned),
    .aligned_loaded    (aligned_loaded),
    .edge_east_in      (edge_east_in),
    .edge_south_in     (edge_south_in),
    .edge_corner_in    (edge_corner_in),
    .threshold         (threshold),
    .threshold_changed (threshold_changed),
    .mask_limit        (mask_limit_q),
    .pass              (pass),
    .mask_in_use       (sts_mask)
  );

  ptf_bank_select u_select (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .delayed_valid (delayed_valid),
    .delayed_hit   (delayed_hit),
    .read_live     (read_live),
    .pass          (pass),
    .surv_valid    (surv_valid),
    .surv_addr     (surv_addr),
    .surv_ts       (surv_ts)
  );

  assign sts_threshold = threshold;

endmodule
