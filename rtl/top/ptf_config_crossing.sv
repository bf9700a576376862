// ==========================================================================
// ptf_config_crossing.sv  Configuration handshake from ring to core
// ==========================================================================

module ptf_config_crossing #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic [WIDTH-1:0] ring_config,
  input  logic             ring_written,

  input  logic             clk,
  input  logic             rst_n,
  output logic [WIDTH-1:0] core_config
);

  // ------------------------------------------------------------------------
  // Ring side
  // ------------------------------------------------------------------------

  logic             pending;
  logic             request;
  logic             acknowledge_ring;
  logic             refresh_ring;
  logic             start;
  logic [WIDTH-1:0] shadow;
  logic             acknowledge;
  logic             refresh;

  ptf_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  ptf_sync u_refresh_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (refresh),
    .q     (refresh_ring)
  );

  assign start = !request && !acknowledge_ring && (pending || refresh_ring);

  // Pending is set by a ring reset, so the defaults are pushed after it
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      pending <= 1'b1;
    else if (start)
      pending <= ring_written;
    else if (ring_written)
      pending <= 1'b1;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      request <= 1'b0;
    else if (start)
      request <= 1'b1;
    else if (acknowledge_ring)
      request <= 1'b0;
  end

  // The shadow has no reset. The core may be sampling it when a ring reset
  // arrives, and it must stay stable until that capture is done.
  always_ff @(posedge ring_clk) begin
    if (start)
      shadow <= ring_config;
  end

  // ------------------------------------------------------------------------
  // Core side
  // ------------------------------------------------------------------------

  logic request_core;
  logic capture;

  // The handshake runs through a core reset, so a reset can never strand
  // the ring side. A capture during reset is dropped, and the refresh level
  // asks for another transfer.
  ptf_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_core)
  );

  always_ff @(posedge clk) begin
    acknowledge <= request_core;
  end

  assign capture = request_core && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n)
      core_config <= RESET_VALUE;
    else if (capture)
      core_config <= shadow;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      refresh <= 1'b1;
    else if (capture)
      refresh <= 1'b0;
  end

endmodule
