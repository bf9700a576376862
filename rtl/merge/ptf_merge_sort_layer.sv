// ==========================================================================
// ptf_merge_sort_layer.sv  One layer of the eight-lane sorting network
// ==========================================================================

module ptf_merge_sort_layer #(
  parameter int unsigned PARTNER [8] = '{0, 1, 2, 3, 4, 5, 6, 7}
) (
  input  logic [7:0]       in_valid,
  input  logic [7:0][26:0] in_lane,
  output logic [7:0]       out_valid,
  output logic [7:0][26:0] out_lane
);

  for (genvar position = 0; position < 8; position++) begin : g_position
    if (PARTNER[position] == position) begin : g_pass
      assign out_valid[position] = in_valid[position];
      assign out_lane[position] = in_lane[position];
    end else if (PARTNER[position] > position) begin : g_exchange
      ptf_merge_exchange u_exchange (
        .low_valid    (in_valid[position]),
        .low_lane     (in_lane[position]),
        .high_valid   (in_valid[PARTNER[position]]),
        .high_lane    (in_lane[PARTNER[position]]),
        .first_valid  (out_valid[position]),
        .first_lane   (out_lane[position]),
        .second_valid (out_valid[PARTNER[position]]),
        .second_lane  (out_lane[PARTNER[position]])
      );
    end
  end

endmodule
