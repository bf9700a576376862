// ==========================================================================
// ptf_top.sv  Filter and trigger top level
// ==========================================================================

module ptf_top
  import ptf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [3:0]   hit_nw_valid,
  input  logic [95:0]  hit_nw_data,
  output logic [3:0]   hit_nw_ready,
  input  logic [3:0]   hit_ne_valid,
  input  logic [95:0]  hit_ne_data,
  output logic [3:0]   hit_ne_ready,
  input  logic [3:0]   hit_sw_valid,
  input  logic [95:0]  hit_sw_data,
  output logic [3:0]   hit_sw_ready,
  input  logic [3:0]   hit_se_valid,
  input  logic [95:0]  hit_se_data,
  output logic [3:0]   hit_se_ready,

  input  logic         time_load,
  input  logic [31:0]  time_value,

  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [63:0]  evt_data,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         test_mode,
  input  logic         scan_en,
  // Chains 10 and 11 are top chains, stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out
);

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  logic core_rst_n_sync;
  logic partition_rst_n;
  logic core_rst_n;
  logic ring_rst_n_sync;
  logic ring_rst_n_stage;
  logic ring_logic_rst_n;

  ptf_reset_sync u_core_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n_sync)
  );

  ptf_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .arst_n    (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_rst_n_sync)
  );

  // The partitions retime their reset once more. The top's own core logic
  // takes a second stage too, so it leaves reset in the same cycle as they do.
  always_ff @(posedge clk) begin
    partition_rst_n <= core_rst_n_sync;
    core_rst_n      <= partition_rst_n;
  end

  // The ring logic takes the same two register stages behind its
  // synchronizer, so that its reset comes from a ring_clk register and not
  // from the synchronizer's test bypass. It enters and leaves reset two
  // ring_clk edges after the synchronizer does.
  always_ff @(posedge ring_clk) begin
    ring_rst_n_stage <= ring_rst_n_sync;
    ring_logic_rst_n <= ring_rst_n_stage;
  end

  // ------------------------------------------------------------------------
  // Configuration defaults
  // ------------------------------------------------------------------------

  localparam logic [3:0]  ENABLE_RESET     = 4'hF;
  localparam logic        SPARE_RESET      = 1'b0;
  localparam logic [5:0]  THR_OFFSET_RESET = 6'd2;
  localparam logic [7:0]  THR_GAIN_RESET   = 8'd32;
  localparam logic [7:0]  MASK_LIMIT_RESET = 8'd72;
  localparam logic [3:0]  TRIG_N_RESET     = 4'd2;
  localparam logic [7:0]  CLOSE_RESET      = 8'd16;
  localparam logic [14:0] WINDOW_RESET     = 15'd640;

  localparam int CONFIG_W = 54;
  localparam int STATUS_W = 120;

  localparam logic [CONFIG_W-1:0] CONFIG_RESET = {
    ENABLE_RESET,
    SPARE_RESET,
    THR_OFFSET_RESET,
    THR_GAIN_RESET,
    MASK_LIMIT_RESET,
    TRIG_N_RESET,
    CLOSE_RESET,
    WINDOW_RESET
  };

  // ------------------------------------------------------------------------
  // Register ring
  // ------------------------------------------------------------------------

  logic [3:0]  ring_enable;
  logic        ring_spare;
  logic [5:0]  ring_thr_offset;
  logic [7:0]  ring_thr_gain;
  logic [7:0]  ring_mask_limit;
  logic [3:0]  ring_trig_n;
  logic [7:0]  ring_close;
  logic [14:0] ring_window;
  logic        ring_written;

  logic [15:0] ring_sent;
  logic [15:0] ring_dropped;
  logic [5:0]  ring_thr_nw;
  logic [5:0]  ring_thr_ne;
  logic [5:0]  ring_thr_sw;
  logic [5:0]  ring_thr_se;
  logic [15:0] ring_mask_nw;
  logic [15:0] ring_mask_ne;
  logic [15:0] ring_mask_sw;
  logic [15:0] ring_mask_se;

  ptf_ring #(
    .ENABLE_RESET     (ENABLE_RESET),
    .SPARE_RESET      (SPARE_RESET),
    .THR_OFFSET_RESET (THR_OFFSET_RESET),
    .THR_GAIN_RESET   (THR_GAIN_RESET),
    .MASK_LIMIT_RESET (MASK_LIMIT_RESET),
    .TRIG_N_RESET     (TRIG_N_RESET),
    .CLOSE_RESET      (CLOSE_RESET),
    .WINDOW_RESET     (WINDOW_RESET)
  ) u_ring (
    .clk            (ring_clk),
    .rst_n          (ring_logic_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_enable     (ring_enable),
    .cfg_spare      (ring_spare),
    .cfg_thr_offset (ring_thr_offset),
    .cfg_thr_gain   (ring_thr_gain),
    .cfg_mask_limit (ring_mask_limit),
    .cfg_trig_n     (ring_trig_n),
    .cfg_close      (ring_close),
    .cfg_window     (ring_window),
    .cfg_written    (ring_written),
    .sts_sent       (ring_sent),
    .sts_dropped    (ring_dropped),
    .sts_thr_nw     (ring_thr_nw),
    .sts_thr_ne     (ring_thr_ne),
    .sts_thr_sw     (ring_thr_sw),
    .sts_thr_se     (ring_thr_se),
    .sts_mask_nw    (ring_mask_nw),
    .sts_mask_ne    (ring_mask_ne),
    .sts_mask_sw    (ring_mask_sw),
    .sts_mask_se    (ring_mask_se)
  );

  // ------------------------------------------------------------------------
  // Configuration crossing
  // ------------------------------------------------------------------------

  logic [3:0]  cfg_enable;
  logic        cfg_spare;
  logic [5:0]  cfg_thr_offset;
  logic [7:0]  cfg_thr_gain;
  logic [7:0]  cfg_mask_limit;
  logic [3:0]  cfg_trig_n;
  logic [7:0]  cfg_close;
  logic [14:0] cfg_window;

  ptf_config_crossing #(
    .WIDTH       (CONFIG_W),
    .RESET_VALUE (CONFIG_RESET)
  ) u_config_crossing (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_logic_rst_n),
    .ring_config  ({ring_enable,
                    ring_spare,
                    ring_thr_offset,
                    ring_thr_gain,
                    ring_mask_limit,
                    ring_trig_n,
                    ring_close,
                    ring_window}),
    .ring_written (ring_written),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .core_config  ({cfg_enable,
                    cfg_spare,
                    cfg_thr_offset,
                    cfg_thr_gain,
                    cfg_mask_limit,
                    cfg_trig_n,
                    cfg_close,
                    cfg_window})
  );

  // ------------------------------------------------------------------------
  // Status crossing
  // ------------------------------------------------------------------------

  logic [15:0] sts_sent;
  logic [15:0] sts_dropped;
  logic [5:0]  sts_thr_nw;
  logic [5:0]  sts_thr_ne;
  logic [5:0]  sts_thr_sw;
  logic [5:0]  sts_thr_se;
  logic [15:0] sts_mask_nw;
  logic [15:0] sts_mask_ne;
  logic [15:0] sts_mask_sw;
  logic [15:0] sts_mask_se;

  ptf_status_crossing #(
    .WIDTH (STATUS_W)
  ) u_status_crossing (
    .clk         (clk),
    .core_status ({sts_sent,
                   sts_dropped,
                   sts_thr_nw,
                   sts_thr_ne,
                   sts_thr_sw,
                   sts_thr_se,
                   sts_mask_nw,
                   sts_mask_ne,
                   sts_mask_sw,
                   sts_mask_se}),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_logic_rst_n),
    .ring_status ({ring_sent,
                   ring_dropped,
                   ring_thr_nw,
                   ring_thr_ne,
                   ring_thr_sw,
                   ring_thr_se,
                   ring_mask_nw,
                   ring_mask_ne,
                   ring_mask_sw,
                   ring_mask_se})
  );

  // ------------------------------------------------------------------------
  // Time base
  // ------------------------------------------------------------------------

  logic [31:0] time_count;

  ptf_time_base u_time_base (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .time_load  (time_load),
    .time_value (time_value),
    .time_count (time_count)
  );

  // ------------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------------

  localparam int EDGE_BITS = 16 * COUNT_W;

  logic [EDGE_BITS-1:0] edge_east_nw;
  logic [EDGE_BITS-1:0] edge_east_ne;
  logic [EDGE_BITS-1:0] edge_east_sw;
  logic [EDGE_BITS-1:0] edge_east_se;
  logic [EDGE_BITS-1:0] edge_south_nw;
  logic [EDGE_BITS-1:0] edge_south_ne;
  logic [EDGE_BITS-1:0] edge_south_sw;
  logic [EDGE_BITS-1:0] edge_south_se;
  logic [COUNT_W-1:0]   edge_corner_nw;
  logic [COUNT_W-1:0]   edge_corner_ne;
  logic [COUNT_W-1:0]   edge_corner_sw;
  logic [COUNT_W-1:0]   edge_corner_se;

  // Survivor lanes, bank 0 NW, 1 NE, 2 SW, 3 SE
  logic [1:0]  bank_surv_valid [4];
  logic [15:0] bank_surv_addr  [4];
  logic [31:0] bank_surv_ts    [4];

  ptf_bank u_bank_nw (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .hit_valid       (hit_nw_valid),
    .hit_data        (hit_nw_data),
    .hit_ready       (hit_nw_ready),
    .edge_east_out   (edge_east_nw),
    .edge_south_out  (edge_south_nw),
    .edge_corner_out (edge_corner_nw),
    .edge_east_in    (edge_east_ne),
    .edge_south_in   (edge_south_sw),
    .edge_corner_in  (edge_corner_se),
    .surv_valid      (bank_surv_valid[0]),
    .surv_addr       (bank_surv_addr[0]),
    .surv_ts         (bank_surv_ts[0]),
    .cfg_enable      (cfg_enable[0]),
    .cfg_thr_offset  (cfg_thr_offset),
    .cfg_thr_gain    (cfg_thr_gain),
    .cfg_mask_limit  (cfg_mask_limit),
    .sts_threshold   (sts_thr_nw),
    .sts_mask        (sts_mask_nw),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0])
  );

  ptf_bank u_bank_ne (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .hit_valid       (hit_ne_valid),
    .hit_data        (hit_ne_data),
    .hit_ready       (hit_ne_ready),
    .edge_east_out   (edge_east_ne),
    .edge_south_out  (edge_south_ne),
    .edge_corner_out (edge_corner_ne),
    .edge_east_in    (edge_east_nw),
    .edge_south_in   (edge_south_se),
    .edge_corner_in  (edge_corner_sw),
    .surv_valid      (bank_surv_valid[1]),
    .surv_addr       (bank_surv_addr[1]),
    .surv_ts         (bank_surv_ts[1]),
    .cfg_enable      (cfg_enable[1]),
    .cfg_thr_offset  (cfg_thr_offset),
    .cfg_thr_gain    (cfg_thr_gain),
    .cfg_mask_limit  (cfg_mask_limit),
    .sts_threshold   (sts_thr_ne),
    .sts_mask        (sts_mask_ne),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2])
  );

  ptf_bank u_bank_sw (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .hit_valid       (hit_sw_valid),
    .hit_data        (hit_sw_data),
    .hit_ready       (hit_sw_ready),
    .edge_east_out   (edge_east_sw),
    .edge_south_out  (edge_south_sw),
    .edge_corner_out (edge_corner_sw),
    .edge_east_in    (edge_east_se),
    .edge_south_in   (edge_south_nw),
    .edge_corner_in  (edge_corner_ne),
    .surv_valid      (bank_surv_valid[2]),
    .surv_addr       (bank_surv_addr[2]),
    .surv_ts         (bank_surv_ts[2]),
    .cfg_enable      (cfg_enable[2]),
    .cfg_thr_offset  (cfg_thr_offset),
    .cfg_thr_gain    (cfg_thr_gain),
    .cfg_mask_limit  (cfg_mask_limit),
    .sts_threshold   (sts_thr_sw),
    .sts_mask        (sts_mask_sw),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4])
  );

  ptf_bank u_bank_se (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .hit_valid       (hit_se_valid),
    .hit_data        (hit_se_data),
    .hit_ready       (hit_se_ready),
    .edge_east_out   (edge_east_se),
    .edge_south_out  (edge_south_se),
    .edge_corner_out (edge_corner_se),
    .edge_east_in    (edge_east_sw),
    .edge_south_in   (edge_south_ne),
    .edge_corner_in  (edge_corner_nw),
    .surv_valid      (bank_surv_valid[3]),
    .surv_addr       (bank_surv_addr[3]),
    .surv_ts         (bank_surv_ts[3]),
    .cfg_enable      (cfg_enable[3]),
    .cfg_thr_offset  (cfg_thr_offset),
    .cfg_thr_gain    (cfg_thr_gain),
    .cfg_mask_limit  (cfg_mask_limit),
    .sts_threshold   (sts_thr_se),
    .sts_mask        (sts_mask_se),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6])
  );

  // ------------------------------------------------------------------------
  // Survivor register, bank to merge
  // ------------------------------------------------------------------------

  logic [MERGE_LANES-1:0]        surv_valid;
  logic [MERGE_LANES*ADDR_W-1:0] surv_addr;
  logic [MERGE_LANES*TS_W-1:0]   surv_ts;

  for (genvar bank = 0; bank < 4; bank++) begin : g_survivor
    logic        data_clk;
    logic [1:0]  valid;
    logic [15:0] addr;
    logic [31:0] ts;

    always_ff @(posedge clk) begin
      valid <= bank_surv_valid[bank];
    end

    // Survivor words load only in cycles where the bank sends one
    ptf_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (|bank_surv_valid[bank]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      addr <= bank_surv_addr[bank];
      ts   <= bank_surv_ts[bank];
    end

    assign surv_valid[2*bank +: 2]  = valid;
    assign surv_addr[16*bank +: 16] = addr;
    assign surv_ts[32*bank +: 32]   = ts;
  end

  // ------------------------------------------------------------------------
  // Merge
  // ------------------------------------------------------------------------

  // sts_spare is kept for a later revision and read by nothing yet
  /* verilator lint_off UNUSEDSIGNAL */
  logic sts_spare;
  /* verilator lint_on UNUSEDSIGNAL */

  ptf_merge u_merge (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .surv_valid   (surv_valid),
    .surv_addr    (surv_addr),
    .surv_ts      (surv_ts),
    .time_count   (time_count),
    .cfg_trig_n   (cfg_trig_n),
    .cfg_window   (cfg_window),
    .cfg_close    (cfg_close),
    .cfg_spare    (cfg_spare),
    .sts_sent     (sts_sent),
    .sts_dropped  (sts_dropped),
    .sts_spare    (sts_spare),
    .evt_valid    (evt_valid),
    .evt_ready    (evt_ready),
    .evt_data     (evt_data),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9:8]),
    .scan_out     (scan_out[9:8])
  );

  // ------------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------------

  // Chains 10 (clk) and 11 (ring_clk) are stitched in layout
  assign scan_out[11:10] = 2'b00;

endmodule
