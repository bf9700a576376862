// ==========================================================================
// ptf_status_crossing.sv  Status snapshot handshake from core to ring
// ==========================================================================

module ptf_status_crossing #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] core_status,

  input  logic             ring_clk,
  input  logic             ring_rst_n,
  output logic [WIDTH-1:0] ring_status
);

  // ------------------------------------------------------------------------
  // Core side
  // ------------------------------------------------------------------------

  logic             request;
  logic             request_core;
  logic             acknowledge;
  logic [WIDTH-1:0] shadow;

  // No core reset here. Clearing the acknowledge in mid-transfer would let
  // the shadow reload while the ring side is still sampling it.
  ptf_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_core)
  );

  always_ff @(posedge clk) begin
    acknowledge <= request_core;
  end

  always_ff @(posedge clk) begin
    if (request_core && !acknowledge)
      shadow <= core_status;
  end

  // ------------------------------------------------------------------------
  // Ring side
  // ------------------------------------------------------------------------

  logic acknowledge_ring;

  ptf_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      request <= 1'b0;
    else if (!request && !acknowledge_ring)
      request <= 1'b1;
    else if (request && acknowledge_ring)
      request <= 1'b0;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_status <= '0;
    else if (request && acknowledge_ring)
      ring_status <= shadow;
  end

endmodule
