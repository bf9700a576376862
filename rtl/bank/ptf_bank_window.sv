// ==========================================================================
// ptf_bank_window.sv  Occupancy row and 64-cycle window counts
// ==========================================================================

module ptf_bank_window
  import ptf_pkg::*;
  import ptf_bank_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [LANES-1:0]              lane_valid,
  input  logic [LANES-1:0][HIT_W-1:0]   lane_hit,
  input  logic [CELLS-1:0]              leaving_row,
  input  logic                          leaving_live,
  output logic [CELLS-1:0]              entry_row,
  output logic                          entry_any,
  output logic [CELLS-1:0]              stored_row,
  output logic [CELLS-1:0][COUNT_W-1:0] count_aligned,
  output logic [GROUPS-1:0]             aligned_loaded,
  output logic [EDGE_W-1:0]             edge_east_out,
  output logic [EDGE_W-1:0]             edge_south_out,
  output logic [COUNT_W-1:0]            edge_corner_out
);

  // --------------------------------------------------------------------------
  // Entering row (B1)
  // --------------------------------------------------------------------------

  logic [CELLS-1:0] entry_next;
  logic             lane_any;
  logic             stored_any;
  logic             entry_enable;
  logic             stored_enable;
  logic             entry_clk;
  logic             stored_clk;

  // Two lanes on one cell set one bit
  always_comb begin
    entry_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_valid[lane]) begin
        entry_next[lane_hit[lane][TS_W +: ADDR_W]] = 1'b1;
      end
    end
  end

  // Row activity, so that the rows clock only around a hit
  assign lane_any      = |lane_valid;
  assign entry_enable  = lane_any | entry_any | !rst_n;
  assign stored_enable = entry_any | stored_any | !rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_any  <= 1'b0;
      stored_any <= 1'b0;
    end else begin
      entry_any  <= lane_any;
      stored_any <= entry_any;
    end
  end

  ptf_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_enable),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (!rst_n) begin
      entry_row <= '0;
    end else begin
      entry_row <= entry_next;
    end
  end

  // --------------------------------------------------------------------------
  // Count update (B3)
  // --------------------------------------------------------------------------

  logic [CELLS-1:0]              leaving;
  logic [CELLS-1:0]              stored_next;
  logic [CELLS-1:0][COUNT_W-1:0] count;
  logic [CELLS-1:0][COUNT_W-1:0] count_next;
  logic [CELLS-1:0][COUNT_W-1:0] count_out;

  assign leaving = leaving_row & {CELLS{leaving_live}};

  // Only a hit that was counted is stored, so a leaving bit always has a
  // count to take back even at saturation.
  for (genvar x = 0; x < CELLS; x++) begin : g_update
    logic [COUNT_W-1:0] remaining;

    assign remaining     = count[x] - COUNT_W'(leaving[x]);
    assign stored_next[x] = entry_row[x] & (remaining != COUNT_W'(COUNT_MAX));
    assign count_next[x]  = remaining + COUNT_W'(stored_next[x]);
  end

  ptf_clock_gate u_stored_gate (
    .clk         (clk),
    .enable      (stored_enable),
    .test_enable (scan_en),
    .gated_clk   (stored_clk)
  );

  always_ff @(posedge stored_clk) begin
    if (!rst_n) begin
      stored_row <= '0;
    end else begin
      stored_row <= stored_next;
    end
  end

  // --------------------------------------------------------------------------
  // Group clock gates
  // --------------------------------------------------------------------------

  logic [GROUPS-1:0] count_enable;
  logic [GROUPS-1:0] count_loaded;
  logic [GROUPS-1:0] out_enable;
  logic [GROUPS-1:0] out_loaded;
  logic [GROUPS-1:0] aligned_enable;
  logic [GROUPS-1:0] count_clk;
  logic [GROUPS-1:0] out_clk;
  logic [GROUPS-1:0] aligned_clk;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam logic [CELLS-1:0] MEMBERS = group_members(group);

    assign count_enable[group]   = |((entry_row | leaving) & MEMBERS) | !rst_n;
    assign out_enable[group]     = count_loaded[group] | !rst_n;
    assign aligned_enable[group] = out_loaded[group] | !rst_n;

    ptf_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_enable[group]),
      .test_enable (scan_en),
      .gated_clk   (count_clk[group])
    );

    ptf_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (out_enable[group]),
      .test_enable (scan_en),
      .gated_clk   (out_clk[group])
    );

    ptf_clock_gate u_aligned_gate (
      .clk         (clk),
      .enable      (aligned_enable[group]),
      .test_enable (scan_en),
      .gated_clk   (aligned_clk[group])
    );
  end

  // Each stage tells the next one which groups it loaded. The flags are
  // mostly zero, so each word loads only when it or its input has a set bit.
  logic loaded_enable [3];
  logic loaded_clk    [3];

  assign loaded_enable[0] = |count_enable | |count_loaded;
  assign loaded_enable[1] = |out_enable | |out_loaded;
  assign loaded_enable[2] = |aligned_enable | |aligned_loaded;

  for (genvar stage = 0; stage < 3; stage++) begin : g_loaded
    ptf_clock_gate u_gate (
      .clk         (clk),
      .enable      (loaded_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (loaded_clk[stage])
    );
  end

  always_ff @(posedge loaded_clk[0]) begin
    count_loaded <= count_enable;
  end

  always_ff @(posedge loaded_clk[1]) begin
    out_loaded <= out_enable;
  end

  always_ff @(posedge loaded_clk[2]) begin
    aligned_loaded <= aligned_enable;
  end

  // --------------------------------------------------------------------------
  // Count registers (B3), edge and delay registers (B4, B5)
  // --------------------------------------------------------------------------

  for (genvar x = 0; x < CELLS; x++) begin : g_cell
    localparam int GROUP = group_of(x / GRID, x % GRID);

    logic [COUNT_W-1:0] count_q;
    logic [COUNT_W-1:0] out_q;
    logic [COUNT_W-1:0] aligned_q;

    always_ff @(posedge count_clk[GROUP]) begin
      if (!rst_n) begin
        count_q <= '0;
      end else begin
        count_q <= count_next[x];
      end
    end

    always_ff @(posedge out_clk[GROUP]) begin
      out_q <= count_q;
    end

    always_ff @(posedge aligned_clk[GROUP]) begin
      aligned_q <= count_out[x];
    end

    assign count[x]         = count_q;
    assign count_out[x]     = out_q;
    assign count_aligned[x] = aligned_q;
  end

  // Column 15, row 15 and cell (15, 15) leave from the B4 registers
  for (genvar index = 0; index < GRID; index++) begin : g_edge
    assign edge_east_out[COUNT_W*index +: COUNT_W]  = count_out[index*GRID + GRID - 1];
    assign edge_south_out[COUNT_W*index +: COUNT_W] = count_out[(GRID-1)*GRID + index];
  end

  assign edge_corner_out = count_out[CELLS-1];

endmodule
