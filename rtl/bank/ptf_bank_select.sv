// ==========================================================================
// ptf_bank_select.sv  Pass flag select and two earliest survivors
// ==========================================================================

module ptf_bank_select
  import ptf_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [LANES-1:0]                delayed_valid,
  input  logic [LANES-1:0][HIT_W-1:0]     delayed_hit,
  input  logic                            read_live,
  input  logic [CELLS-1:0]                pass,
  output logic [SURV_LANES-1:0]           surv_valid,
  output logic [SURV_LANES*ADDR_W-1:0]    surv_addr,
  output logic [SURV_LANES*TS_W-1:0]      surv_ts
);

  // The flags of count cycle c are held in cycle c + 8, so the lanes of cycle
  // c leave the delay memory registered in c + 64 to meet the flags of
  // c + 56. Flag select and earliest-two select take one stage each, and the
  // output stages make up the rest of the bank latency.
  localparam int FLAG_LATENCY  = 8;
  localparam int LANE_LATENCY  = DECISION_OFFSET + FLAG_LATENCY;
  localparam int BANK_LATENCY  = 70;
  localparam int OUTPUT_STAGES = BANK_LATENCY - LANE_LATENCY - 2;

  // --------------------------------------------------------------------------
  // Pass flag select (B10)
  // --------------------------------------------------------------------------

  logic [LANES-1:0]            lane_pass_next;
  logic [LANES-1:0]            lane_pass;
  logic [LANES-1:0][HIT_W-1:0] lane_hit;

  // The hit words load on lane valid, so the 256-to-1 select stays off the
  // clock gate enable.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic             lane_valid;
    logic             lane_clk;
    logic [HIT_W-1:0] hit_q;

    assign lane_valid           = delayed_valid[lane] & read_live;
    assign lane_pass_next[lane] = lane_valid & pass[delayed_hit[lane][TS_W +: ADDR_W]];

    ptf_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_valid),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      hit_q <= delayed_hit[lane];
    end

    assign lane_hit[lane] = hit_q;
  end

  // --------------------------------------------------------------------------
  // Valid bit gate
  // --------------------------------------------------------------------------

  // Pass and survivor valid bits share one gate, open while any of them or
  // any delayed lane is set. Lane valid stands in for the pass flags, which
  // stay off the enable.
  logic [SURV_LANES-1:0] stage_valid [OUTPUT_STAGES+1];
  logic                  valid_any;
  logic                  valid_clk;

  always_comb begin
    valid_any = (|delayed_valid & read_live) | |lane_pass;
    for (int stage = 0; stage <= OUTPUT_STAGES; stage++) begin
      valid_any = valid_any | |stage_valid[stage];
    end
  end

  ptf_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (valid_any | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      lane_pass <= '0;
    end else begin
      lane_pass <= lane_pass_next;
    end
  end

  // --------------------------------------------------------------------------
  // Two earliest (B11)
  // --------------------------------------------------------------------------

  // precedes[i][j]: lane i goes ahead of lane j. Between equal timestamps the
  // lower lane goes first.
  logic [LANES-1:0][LANES-1:0] precedes;

  for (genvar first = 0; first < LANES; first++) begin : g_first
    for (genvar second = 0; second < LANES; second++) begin : g_second
      if (first < second) begin : g_compare
        logic [TS_W-1:0] difference;

        assign difference             = lane_hit[second][TS_W-1:0] - lane_hit[first][TS_W-1:0];
        assign precedes[first][second]  = !difference[TS_W-1];
        assign precedes[second][first]  = difference[TS_W-1];
      end else if (first == second) begin : g_self
        assign precedes[first][second] = 1'b0;
      end
    end
  end

  logic [LANES-1:0] earliest;
  logic [LANES-1:0] runner_up;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rank
    logic [LANES-1:0] ahead;
    logic [1:0]       ahead_count;

    always_comb begin
      ahead_count = '0;
      for (int other = 0; other < LANES; other++) begin
        ahead[other] = lane_pass[other] & precedes[other][lane];
        ahead_count  = ahead_count + 2'(ahead[other]);
      end
    end

    assign earliest[lane]  = lane_pass[lane] & (ahead_count == 2'd0);
    assign runner_up[lane] = lane_pass[lane] & (ahead_count == 2'd1);
  end

  logic [SURV_LANES-1:0]                 chosen_valid;
  logic [SURV_LANES-1:0][HIT_W-1:0]      chosen_hit;

  always_comb begin
    chosen_hit = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      chosen_hit[0] = chosen_hit[0] | ({HIT_W{earliest[lane]}} & lane_hit[lane]);
      chosen_hit[1] = chosen_hit[1] | ({HIT_W{runner_up[lane]}} & lane_hit[lane]);
    end
  end

  assign chosen_valid[0] = |lane_pass;
  assign chosen_valid[1] = |runner_up;

  // --------------------------------------------------------------------------
  // Survivor stages
  // --------------------------------------------------------------------------

  logic [SURV_LANES-1:0][HIT_W-1:0] stage_hit [OUTPUT_STAGES+1];

  for (genvar stage = 0; stage <= OUTPUT_STAGES; stage++) begin : g_stage
    logic [SURV_LANES-1:0]            valid_in;
    logic [SURV_LANES-1:0]            load;
    logic [SURV_LANES-1:0][HIT_W-1:0] hit_in;
    logic [SURV_LANES-1:0]            valid_q;

    // The first stage loads on any passing lane, which keeps the timestamp
    // compares off its clock gate enables.
    if (stage == 0) begin : g_chosen
      assign valid_in = chosen_valid;
      assign load     = {SURV_LANES{chosen_valid[0]}};
      assign hit_in   = chosen_hit;
    end else begin : g_delayed
      assign valid_in = stage_valid[stage-1];
      assign load     = valid_in;
      assign hit_in   = stage_hit[stage-1];
    end

    // A reset drops the survivors in flight
    always_ff @(posedge valid_clk) begin
      if (!rst_n) begin
        valid_q <= '0;
      end else begin
        valid_q <= valid_in;
      end
    end

    assign stage_valid[stage] = valid_q;

    for (genvar lane = 0; lane < SURV_LANES; lane++) begin : g_lane
      logic             lane_clk;
      logic [HIT_W-1:0] hit_q;

      ptf_clock_gate u_gate (
        .clk         (clk),
        .enable      (load[lane]),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        hit_q <= hit_in[lane];
      end

      assign stage_hit[stage][lane] = hit_q;
    end
  end

  for (genvar lane = 0; lane < SURV_LANES; lane++) begin : g_output
    assign surv_addr[ADDR_W*lane +: ADDR_W] = stage_hit[OUTPUT_STAGES][lane][TS_W +: ADDR_W];
    assign surv_ts[TS_W*lane +: TS_W]       = stage_hit[OUTPUT_STAGES][lane][0 +: TS_W];
  end

  assign surv_valid = stage_valid[OUTPUT_STAGES];

endmodule
