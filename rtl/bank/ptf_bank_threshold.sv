// ==========================================================================
// ptf_bank_threshold.sv  Group averages and bank threshold
// ==========================================================================

module ptf_bank_threshold
  import ptf_pkg::*;
  import ptf_bank_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [CELLS-1:0] entry_row,
  input  logic             entry_any,
  input  logic [THR_W-1:0] cfg_thr_offset,
  input  logic [7:0]       cfg_thr_gain,
  output logic [THR_W-1:0] threshold,
  output logic             threshold_changed
);

  // A row holds at most LANES set bits, so a group's activity fits in
  // ACTIVITY_W bits and a block sum stays at or below 512. The clamp of the
  // block sum at 1023 therefore never acts and is left out.
  localparam int BLOCK_CYCLES = 128;
  localparam int BLOCK_W      = $clog2(BLOCK_CYCLES);
  localparam int ACTIVITY_W   = $clog2(LANES + 1);
  localparam int AVERAGE_W    = 10;
  localparam int GAIN_W       = 8;
  localparam int HALF_GAIN_W  = GAIN_W / 2;
  localparam int PARTIAL_W    = HALF_GAIN_W + AVERAGE_W;
  localparam int PRODUCT_W    = GAIN_W + AVERAGE_W;
  localparam int SCALED_W     = PRODUCT_W - 8;

  // Activity of count cycle c is registered in cycle c + 3, which sets the
  // block phase. Block k's average is written in phase 0 of block k + 1 and
  // its maximum applied in phase 8, so the new threshold reaches the compare
  // of count cycle 128(k + 1) + 8.
  localparam logic [BLOCK_W-1:0] PHASE_AT_RESET = BLOCK_W'(BLOCK_CYCLES - 3);
  localparam logic [BLOCK_W-1:0] PHASE_APPLY    = BLOCK_W'(8);

  // --------------------------------------------------------------------------
  // Block phase
  // --------------------------------------------------------------------------

  logic [BLOCK_W-1:0] phase;
  logic               block_start;

  assign block_start = (phase == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_AT_RESET;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Group activity
  // --------------------------------------------------------------------------

  logic                  activity_any;
  logic                  activity_enable;
  logic                  activity_clk;
  logic [GROUPS-1:0]     activity_nonzero;

  assign activity_enable = entry_any | activity_any | !rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      activity_any <= 1'b0;
    end else begin
      activity_any <= entry_any;
    end
  end

  ptf_clock_gate u_activity_gate (
    .clk         (clk),
    .enable      (activity_enable),
    .test_enable (scan_en),
    .gated_clk   (activity_clk)
  );

  // --------------------------------------------------------------------------
  // Block sums and averages
  // --------------------------------------------------------------------------

  logic                 average_enable;
  logic                 average_clk;
  logic [AVERAGE_W-1:0] average [GROUPS];

  assign average_enable = block_start | !rst_n;

  ptf_clock_gate u_average_gate (
    .clk         (clk),
    .enable      (average_enable),
    .test_enable (scan_en),
    .gated_clk   (average_clk)
  );

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam logic [CELLS-1:0] MEMBERS = group_members(group);

    logic [ACTIVITY_W-1:0] activity_next;
    logic [ACTIVITY_W-1:0] activity_q;
    logic [AVERAGE_W-1:0]  block_sum_q;
    logic [AVERAGE_W-1:0]  average_q;
    logic                  sum_enable;
    logic                  sum_clk;

    always_comb begin
      activity_next = '0;
      for (int x = 0; x < CELLS; x++) begin
        if (MEMBERS[x]) begin
          activity_next = activity_next + ACTIVITY_W'(entry_row[x]);
        end
      end
    end

    always_ff @(posedge activity_clk) begin
      if (!rst_n) begin
        activity_q <= '0;
      end else begin
        activity_q <= activity_next;
      end
    end

    assign activity_nonzero[group] = (activity_q != '0);
    assign sum_enable = activity_nonzero[group] | block_start | !rst_n;

    ptf_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (sum_enable),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    // The first cycle of a block restarts the sum
    always_ff @(posedge sum_clk) begin
      if (!rst_n || block_start) begin
        block_sum_q <= AVERAGE_W'(activity_q);
      end else begin
        block_sum_q <= block_sum_q + AVERAGE_W'(activity_q);
      end
    end

    always_ff @(posedge average_clk) begin
      if (!rst_n) begin
        average_q <= '0;
      end else begin
        average_q <= AVERAGE_W'(({1'b0, average_q} + {1'b0, block_sum_q}) >> 1);
      end
    end

    assign average[group] = average_q;
  end

  // --------------------------------------------------------------------------
  // Highest average, two levels a stage
  // --------------------------------------------------------------------------

  localparam int QUARTERS = 4;

  logic                 maximum_enable;
  logic                 maximum_clk;
  logic [AVERAGE_W-1:0] quarter_maximum [QUARTERS];
  logic [AVERAGE_W-1:0] maximum_q;
  logic [AVERAGE_W-1:0] maximum_next;
  logic [AVERAGE_W-1:0] applied_maximum;

  // The averages move only in phase 0, so two loads behind it suffice
  assign maximum_enable = (phase == BLOCK_W'(1)) | (phase == BLOCK_W'(2)) | !rst_n;

  ptf_clock_gate u_maximum_gate (
    .clk         (clk),
    .enable      (maximum_enable),
    .test_enable (scan_en),
    .gated_clk   (maximum_clk)
  );

  for (genvar quarter = 0; quarter < QUARTERS; quarter++) begin : g_quarter
    logic [AVERAGE_W-1:0] pair_low;
    logic [AVERAGE_W-1:0] pair_high;
    logic [AVERAGE_W-1:0] quarter_q;

    assign pair_low  = (average[4*quarter+1] > average[4*quarter])   ? average[4*quarter+1] : average[4*quarter];
    assign pair_high = (average[4*quarter+3] > average[4*quarter+2]) ? average[4*quarter+3] : average[4*quarter+2];

    always_ff @(posedge maximum_clk) begin
      quarter_q <= (pair_high > pair_low) ? pair_high : pair_low;
    end

    assign quarter_maximum[quarter] = quarter_q;
  end

  always_comb begin
    maximum_next = quarter_maximum[0];
    for (int quarter = 1; quarter < QUARTERS; quarter++) begin
      if (quarter_maximum[quarter] > maximum_next) begin
        maximum_next = quarter_maximum[quarter];
      end
    end
  end

  always_ff @(posedge maximum_clk) begin
    maximum_q <= maximum_next;
  end

  logic apply_enable;
  logic apply_clk;

  assign apply_enable = (phase == PHASE_APPLY) | !rst_n;

  ptf_clock_gate u_apply_gate (
    .clk         (clk),
    .enable      (apply_enable),
    .test_enable (scan_en),
    .gated_clk   (apply_clk)
  );

  always_ff @(posedge apply_clk) begin
    applied_maximum <= rst_n ? maximum_q : '0;
  end

  // --------------------------------------------------------------------------
  // Gain and offset
  // --------------------------------------------------------------------------

  // The multiply takes two stages, and both settings reach the compare four
  // cycles after the ports.
  logic [GAIN_W-1:0]    gain_q;
  logic [THR_W-1:0]     offset_q;
  logic [THR_W-1:0]     offset_delayed;
  logic [THR_W-1:0]     offset_aligned;
  logic [PARTIAL_W-1:0] partial_low;
  logic [PARTIAL_W-1:0] partial_high;
  // The low product bits fall below the scale of 1/256
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PRODUCT_W-1:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SCALED_W-1:0]  scaled_q;
  logic [SCALED_W:0]    total;
  logic [THR_W-1:0]     threshold_next;

  assign product = PRODUCT_W'(partial_low) + {partial_high, {HALF_GAIN_W{1'b0}}};
  assign total   = {1'b0, scaled_q} + (SCALED_W+1)'(offset_aligned);

  assign threshold_next = (total > (SCALED_W+1)'((1 << THR_W) - 1)) ? {THR_W{1'b1}} : total[THR_W-1:0];

  // Settings are sampled on the free clock, since their ports reach a
  // register first. Each later stage loads only when a register that it
  // reads took a new value at the previous edge.
  logic       setting_loaded;
  logic       apply_loaded;
  logic       product_loaded;
  logic       scaled_loaded;
  logic       product_enable;
  logic       product_clk;
  logic       scaled_clk;
  logic       threshold_clk;

  always_ff @(posedge clk) begin
    gain_q            <= cfg_thr_gain;
    offset_q          <= cfg_thr_offset;
    setting_loaded    <= (cfg_thr_gain != gain_q) | (cfg_thr_offset != offset_q) | !rst_n;
    apply_loaded      <= apply_enable;
    product_loaded    <= product_enable;
    scaled_loaded     <= product_loaded;
    threshold_changed <= threshold_next != threshold;
  end

  assign product_enable = setting_loaded | apply_loaded | !rst_n;

  ptf_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  ptf_clock_gate u_scaled_gate (
    .clk         (clk),
    .enable      (product_loaded | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (scaled_clk)
  );

  ptf_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (scaled_loaded | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge product_clk) begin
    offset_delayed <= offset_q;
    partial_low    <= gain_q[HALF_GAIN_W-1:0] * applied_maximum;
    partial_high   <= gain_q[GAIN_W-1:HALF_GAIN_W] * applied_maximum;
  end

  always_ff @(posedge scaled_clk) begin
    offset_aligned <= offset_delayed;
    scaled_q       <= product[PRODUCT_W-1:8];
  end

  always_ff @(posedge threshold_clk) begin
    threshold <= threshold_next;
  end

endmodule
