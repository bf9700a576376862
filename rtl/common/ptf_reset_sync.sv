// ==========================================================================
// ptf_reset_sync.sv  Reset synchronizer with test bypass
// ==========================================================================

module ptf_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic synced;

  // Asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta   <= 1'b0;
      synced <= 1'b0;
    end else begin
      meta   <= 1'b1;
      synced <= meta;
    end
  end

  // The pin drives reset directly in test mode, so scan can control it.
  assign rst_n = test_mode ? arst_n : synced;

endmodule
