// ==========================================================================
// ptf_merge_sort.sv  Input registers and survivor sort, E0 to E4
// ==========================================================================

module ptf_merge_sort
  import ptf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [MERGE_LANES-1:0]        surv_valid,
  input  logic [MERGE_LANES*ADDR_W-1:0] surv_addr,
  input  logic [MERGE_LANES*TS_W-1:0]   surv_ts,
  output logic [MERGE_LANES-1:0]        sorted_valid,
  output logic [MERGE_LANES-1:0][26:0]  sorted_lane
);

  // Layer partners of the 19-unit odd-even merge network
  localparam int unsigned LAYER_1 [8] = '{1, 0, 3, 2, 5, 4, 7, 6};
  localparam int unsigned LAYER_2 [8] = '{2, 3, 0, 1, 6, 7, 4, 5};
  localparam int unsigned LAYER_3 [8] = '{0, 2, 1, 3, 4, 6, 5, 7};
  localparam int unsigned LAYER_4 [8] = '{4, 5, 6, 7, 0, 1, 2, 3};
  localparam int unsigned LAYER_5 [8] = '{0, 1, 4, 5, 2, 3, 6, 7};
  localparam int unsigned LAYER_6 [8] = '{0, 2, 1, 4, 3, 6, 5, 7};

  // Valid bits run on the free clock and lane words on gated clocks. A stage
  // whose clock stops keeps stale words behind cleared valid bits.

  // ------------------------------------------------------------------------
  // E0 input registers
  // ------------------------------------------------------------------------

  logic                   e0_clk;
  logic [7:0]             e0_valid;
  logic [7:0][23:0]       e0_word;
  logic [7:0][26:0]       e0_lane;

  ptf_clock_gate u_e0_gate (
    .clk         (clk),
    .enable      (|surv_valid),
    .test_enable (scan_en),
    .gated_clk   (e0_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      e0_valid <= '0;
    else
      e0_valid <= surv_valid;
  end

  always_ff @(posedge e0_clk) begin
    for (int lane = 0; lane < 8; lane++)
      e0_word[lane] <= {surv_addr[ADDR_W*lane +: ADDR_W], surv_ts[TS_W*lane +: TS_W]};
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_e0_lane
    assign e0_lane[lane] = {3'(lane), e0_word[lane]};
  end

  // ------------------------------------------------------------------------
  // E1 layers 1 and 2
  // ------------------------------------------------------------------------

  logic [7:0]       l1_valid;
  logic [7:0][26:0] l1_lane;
  logic [7:0]       l2_valid;
  logic [7:0][26:0] l2_lane;
  logic             e1_clk;
  logic [7:0]       e1_valid;
  logic [7:0][26:0] e1_lane;

  ptf_merge_sort_layer #(.PARTNER(LAYER_1)) u_layer_1 (
    .in_valid  (e0_valid),
    .in_lane   (e0_lane),
    .out_valid (l1_valid),
    .out_lane  (l1_lane)
  );

  ptf_merge_sort_layer #(.PARTNER(LAYER_2)) u_layer_2 (
    .in_valid  (l1_valid),
    .in_lane   (l1_lane),
    .out_valid (l2_valid),
    .out_lane  (l2_lane)
  );

  ptf_clock_gate u_e1_gate (
    .clk         (clk),
    .enable      (|e0_valid),
    .test_enable (scan_en),
    .gated_clk   (e1_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      e1_valid <= '0;
    else
      e1_valid <= l2_valid;
  end

  always_ff @(posedge e1_clk) begin
    e1_lane <= l2_lane;
  end

  // ------------------------------------------------------------------------
  // E2 layer 3
  // ------------------------------------------------------------------------

  logic [7:0]       l3_valid;
  logic [7:0][26:0] l3_lane;
  logic             e2_clk;
  logic [7:0]       e2_valid;
  logic [7:0][26:0] e2_lane;

  ptf_merge_sort_layer #(.PARTNER(LAYER_3)) u_layer_3 (
    .in_valid  (e1_valid),
    .in_lane   (e1_lane),
    .out_valid (l3_valid),
    .out_lane  (l3_lane)
  );

  ptf_clock_gate u_e2_gate (
    .clk         (clk),
    .enable      (|e1_valid),
    .test_enable (scan_en),
    .gated_clk   (e2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      e2_valid <= '0;
    else
      e2_valid <= l3_valid;
  end

  always_ff @(posedge e2_clk) begin
    e2_lane <= l3_lane;
  end

  // ------------------------------------------------------------------------
  // E3 layers 4 and 5
  // ------------------------------------------------------------------------

  logic [7:0]       l4_valid;
  logic [7:0][26:0] l4_lane;
  logic [7:0]       l5_valid;
  logic [7:0][26:0] l5_lane;
  logic             e3_clk;
  logic [7:0]       e3_valid;
  logic [7:0][26:0] e3_lane;

  ptf_merge_sort_layer #(.PARTNER(LAYER_4)) u_layer_4 (
    .in_valid  (e2_valid),
    .in_lane   (e2_lane),
    .out_valid (l4_valid),
    .out_lane  (l4_lane)
  );

  ptf_merge_sort_layer #(.PARTNER(LAYER_5)) u_layer_5 (
    .in_valid  (l4_valid),
    .in_lane   (l4_lane),
    .out_valid (l5_valid),
    .out_lane  (l5_lane)
  );

  ptf_clock_gate u_e3_gate (
    .clk         (clk),
    .enable      (|e2_valid),
    .test_enable (scan_en),
    .gated_clk   (e3_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      e3_valid <= '0;
    else
      e3_valid <= l5_valid;
  end

  always_ff @(posedge e3_clk) begin
    e3_lane <= l5_lane;
  end

  // ------------------------------------------------------------------------
  // E4 layer 6
  // ------------------------------------------------------------------------

  logic [7:0]       l6_valid;
  logic [7:0][26:0] l6_lane;
  logic             e4_clk;

  ptf_merge_sort_layer #(.PARTNER(LAYER_6)) u_layer_6 (
    .in_valid  (e3_valid),
    .in_lane   (e3_lane),
    .out_valid (l6_valid),
    .out_lane  (l6_lane)
  );

  ptf_clock_gate u_e4_gate (
    .clk         (clk),
    .enable      (|e3_valid),
    .test_enable (scan_en),
    .gated_clk   (e4_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      sorted_valid <= '0;
    else
      sorted_valid <= l6_valid;
  end

  always_ff @(posedge e4_clk) begin
    sorted_lane <= l6_lane;
  end

endmodule
