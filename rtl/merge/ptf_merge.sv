// ==========================================================================
// ptf_merge.sv  Merge partition with survivor sort, trigger and link
// ==========================================================================

module ptf_merge
  import ptf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [MERGE_LANES-1:0]        surv_valid,
  input  logic [MERGE_LANES*ADDR_W-1:0] surv_addr,
  input  logic [MERGE_LANES*TS_W-1:0]   surv_ts,
  input  logic [31:0]                   time_count,
  input  logic [3:0]                    cfg_trig_n,
  input  logic [14:0]                   cfg_window,
  input  logic [7:0]                    cfg_close,
  /* verilator lint_off UNUSEDSIGNAL */
  // Read by nothing in this revision
  input  logic                          cfg_spare,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]                   sts_sent,
  output logic [15:0]                   sts_dropped,
  output logic                          sts_spare,
  output logic                          evt_valid,
  input  logic                          evt_ready,
  output logic [63:0]                   evt_data,
  /* verilator lint_off UNUSEDSIGNAL */
  // Used once the scan chains are stitched in layout
  input  logic                          test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                    scan_out
);

  // ------------------------------------------------------------------------
  // Reset and configuration
  // ------------------------------------------------------------------------

  logic        core_rst_n;
  logic [3:0]  trig_count;
  logic [7:0]  close_batches;
  logic [9:0]  age_batches;
  logic [14:0] window;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // N of 0 acts as 1 and above 8 as 8, CLOSE of 0 as 1
  always_ff @(posedge clk) begin
    if (cfg_trig_n == 4'd0)
      trig_count <= 4'd1;
    else if (cfg_trig_n > 4'd8)
      trig_count <= 4'd8;
    else
      trig_count <= cfg_trig_n;
    close_batches <= (cfg_close == 8'd0) ? 8'd1 : cfg_close;
    age_batches <= {1'b0, cfg_window[14:6]} + 10'd2;
    window <= cfg_window;
  end

  // ------------------------------------------------------------------------
  // E0 to E4 sort
  // ------------------------------------------------------------------------

  logic [7:0]       sorted_valid;
  logic [7:0][26:0] sorted_lane;

  ptf_merge_sort u_sort (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .surv_valid   (surv_valid),
    .surv_addr    (surv_addr),
    .surv_ts      (surv_ts),
    .sorted_valid (sorted_valid),
    .sorted_lane  (sorted_lane)
  );

  // ------------------------------------------------------------------------
  // E5 precompute
  // ------------------------------------------------------------------------

  logic [7:0]       batch_valid;
  logic [3:0]       batch_count;
  logic [7:0][25:0] batch_photon;
  logic [7:0]       restart_open;
  logic [7:0][7:0]  restart_first;
  logic [7:0][3:0]  restart_count;
  logic [7:0][7:0]  restart_need;

  ptf_merge_precompute u_precompute (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .trig_count    (trig_count),
    .window        (window),
    .sorted_valid  (sorted_valid),
    .sorted_lane   (sorted_lane),
    .batch_valid   (batch_valid),
    .batch_count   (batch_count),
    .batch_photon  (batch_photon),
    .restart_open  (restart_open),
    .restart_first (restart_first),
    .restart_count (restart_count),
    .restart_need  (restart_need)
  );

  // ------------------------------------------------------------------------
  // E6 trigger
  // ------------------------------------------------------------------------

  logic [7:0][25:0] store_photon;
  logic [2:0]       store_first;
  logic [3:0]       store_count;
  logic             store_close;
  logic             store_expire;
  logic             store_restart;
  logic             store_open;
  logic             store_full;
  logic [31:0]      store_time;

  ptf_merge_trigger u_trigger (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .close_batches (close_batches),
    .age_batches   (age_batches),
    .window        (window),
    .time_count    (time_count),
    .batch_valid   (batch_valid),
    .batch_count   (batch_count),
    .batch_photon  (batch_photon),
    .restart_open  (restart_open),
    .restart_first (restart_first),
    .restart_count (restart_count),
    .restart_need  (restart_need),
    .store_photon  (store_photon),
    .store_first   (store_first),
    .store_count   (store_count),
    .store_close   (store_close),
    .store_expire  (store_expire),
    .store_restart (store_restart),
    .store_open    (store_open),
    .store_full    (store_full),
    .store_time    (store_time)
  );

  // ------------------------------------------------------------------------
  // E7 staging and drain
  // ------------------------------------------------------------------------

  logic        drain_valid;
  logic        drain_sram;
  logic [7:0]  drain_address;
  logic [51:0] drain_data;
  logic [4:0]  drain_seq;
  logic [4:0]  read_seq;
  logic [6:0]  head_count;
  logic [31:0] head_time;
  logic [7:0]  head_dropped;

  ptf_merge_store u_store (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .store_photon  (store_photon),
    .store_first   (store_first),
    .store_count   (store_count),
    .store_close   (store_close),
    .store_expire  (store_expire),
    .store_restart (store_restart),
    .store_open    (store_open),
    .store_full    (store_full),
    .store_time    (store_time),
    .read_seq      (read_seq),
    .drain_valid   (drain_valid),
    .drain_sram    (drain_sram),
    .drain_address (drain_address),
    .drain_data    (drain_data),
    .drain_seq     (drain_seq),
    .head_count    (head_count),
    .head_time     (head_time),
    .head_dropped  (head_dropped),
    .sts_sent      (sts_sent),
    .sts_dropped   (sts_dropped)
  );

  // ------------------------------------------------------------------------
  // Event SRAMs
  // ------------------------------------------------------------------------

  logic             read_valid;
  logic             read_sram;
  logic [7:0]       read_address;
  logic [1:0][63:0] ram_read_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_ram
    logic ram_write;
    logic ram_read;

    assign ram_write = drain_valid & (drain_sram == 1'(bank));
    assign ram_read = read_valid & (read_sram == 1'(bank));

    ptf_ram_256x64 u_ram (
      .clk          (clk),
      .enable       (ram_write | ram_read),
      .write_enable (ram_write),
      .address      (ram_write ? drain_address : read_address),
      .write_data   ({6'b000000, drain_data[51:26], 6'b000000, drain_data[25:0]}),
      .read_data    (ram_read_data[bank])
    );
  end

  // ------------------------------------------------------------------------
  // Event link
  // ------------------------------------------------------------------------

  ptf_merge_link u_link (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .drain_seq    (drain_seq),
    .drain_valid  (drain_valid),
    .drain_sram   (drain_sram),
    .head_count   (head_count),
    .head_time    (head_time),
    .head_dropped (head_dropped),
    .ram0_data    ({ram_read_data[0][57:32], ram_read_data[0][25:0]}),
    .ram1_data    ({ram_read_data[1][57:32], ram_read_data[1][25:0]}),
    .read_seq     (read_seq),
    .read_valid   (read_valid),
    .read_sram    (read_sram),
    .read_address (read_address),
    .evt_ready    (evt_ready),
    .evt_valid    (evt_valid),
    .evt_data     (evt_data)
  );

  // ------------------------------------------------------------------------
  // Spare and scan
  // ------------------------------------------------------------------------

  assign sts_spare = 1'b0;
  assign scan_out = 2'b00;

endmodule
