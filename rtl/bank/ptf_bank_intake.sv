// ==========================================================================
// ptf_bank_intake.sv  Hit lane input registers
// ==========================================================================

module ptf_bank_intake
  import ptf_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        ready,
  input  logic [LANES-1:0]            hit_valid,
  input  logic [LANES*HIT_W-1:0]      hit_data,
  output logic [LANES-1:0]            lane_valid,
  output logic [LANES-1:0][HIT_W-1:0] lane_hit
);

  logic [LANES-1:0] accepted;

  assign accepted = hit_valid & {LANES{ready}};

  // Ready is low in every reset cycle, so the valid bits clear without a reset
  always_ff @(posedge clk) begin
    lane_valid <= accepted;
  end

  // Hit words
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic             lane_clk;
    logic [HIT_W-1:0] hit_q;

    ptf_clock_gate u_gate (
      .clk         (clk),
      .enable      (accepted[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      hit_q <= hit_data[lane*HIT_W +: HIT_W];
    end

    assign lane_hit[lane] = hit_q;
  end

endmodule
