// ==========================================================================
// ptf_merge_exchange.sv  Compare-exchange unit of the survivor sort
// ==========================================================================

module ptf_merge_exchange (
  input  logic        low_valid,
  input  logic [26:0] low_lane,
  input  logic        high_valid,
  input  logic [26:0] high_lane,
  output logic        first_valid,
  output logic [26:0] first_lane,
  output logic        second_valid,
  output logic [26:0] second_lane
);

  // Lane word: merge lane [26:24], address [23:16], timestamp [15:0]
  // Only the sign bit of the difference is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        same_time;
  logic        low_earlier;
  logic        keep;

  assign difference = low_lane[15:0] - high_lane[15:0];
  assign same_time = low_lane[15:0] == high_lane[15:0];
  assign low_earlier = difference[15] | (same_time & (low_lane[26:24] < high_lane[26:24]));

  // Two empty lanes stay where they are, so idle stages do not toggle
  assign keep = ~high_valid | (low_valid & low_earlier);

  assign first_valid = keep ? low_valid : high_valid;
  assign first_lane = keep ? low_lane : high_lane;
  assign second_valid = keep ? high_valid : low_valid;
  assign second_lane = keep ? high_lane : low_lane;

endmodule
