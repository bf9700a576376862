// ==========================================================================
// ptf_bank_neighborhood.sv  3x3 sums, group mask and pass flags
// ==========================================================================

module ptf_bank_neighborhood
  import ptf_pkg::*;
  import ptf_bank_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [CELLS-1:0][COUNT_W-1:0] count_aligned,
  input  logic [GROUPS-1:0]             aligned_loaded,
  input  logic [EDGE_W-1:0]             edge_east_in,
  input  logic [EDGE_W-1:0]             edge_south_in,
  input  logic [COUNT_W-1:0]            edge_corner_in,
  input  logic [THR_W-1:0]              threshold,
  input  logic                          threshold_changed,
  input  logic [7:0]                    mask_limit,
  output logic [CELLS-1:0]              pass,
  output logic [GROUPS-1:0]             mask_in_use
);

  localparam int SEGMENT_W = GROUP_SIDE * COUNT_W;

  // --------------------------------------------------------------------------
  // Neighbor edge registers (B5)
  // --------------------------------------------------------------------------

  logic [EDGE_W-1:0]     east_q;
  logic [EDGE_W-1:0]     south_q;
  logic [COUNT_W-1:0]    corner_q;
  logic [GROUP_GRID-1:0] east_differs;
  logic [GROUP_GRID-1:0] south_differs;
  logic                  corner_differs;
  logic [GROUP_GRID-1:0] east_loaded;
  logic [GROUP_GRID-1:0] south_loaded;
  logic                  corner_loaded;
  logic                  edge_enable;
  logic                  edge_clk;

  for (genvar segment = 0; segment < GROUP_GRID; segment++) begin : g_segment
    assign east_differs[segment]  = edge_east_in[SEGMENT_W*segment +: SEGMENT_W] != east_q[SEGMENT_W*segment +: SEGMENT_W];
    assign south_differs[segment] = edge_south_in[SEGMENT_W*segment +: SEGMENT_W] != south_q[SEGMENT_W*segment +: SEGMENT_W];
  end

  assign corner_differs = edge_corner_in != corner_q;
  assign edge_enable    = |east_differs | |south_differs | corner_differs | !rst_n;

  ptf_clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (edge_enable),
    .test_enable (scan_en),
    .gated_clk   (edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    east_q   <= edge_east_in;
    south_q  <= edge_south_in;
    corner_q <= edge_corner_in;
  end

  // The loaded flags are mostly zero, so they load only around a change
  logic edge_loaded_enable;
  logic edge_loaded_clk;

  assign edge_loaded_enable = edge_enable | |east_loaded | |south_loaded | corner_loaded;

  ptf_clock_gate u_edge_loaded_gate (
    .clk         (clk),
    .enable      (edge_loaded_enable),
    .test_enable (scan_en),
    .gated_clk   (edge_loaded_clk)
  );

  always_ff @(posedge edge_loaded_clk) begin
    east_loaded   <= east_differs | {GROUP_GRID{!rst_n}};
    south_loaded  <= south_differs | {GROUP_GRID{!rst_n}};
    corner_loaded <= corner_differs | !rst_n;
  end

  // --------------------------------------------------------------------------
  // Count grid
  // --------------------------------------------------------------------------

  // Grid index i stands for sensor row or column i - 1. Row and column 0 are
  // beyond the outer edge and read zero, row and column GRID + 1 come from
  // the south and east neighbors.
  logic [COUNT_W-1:0] grid [GRID+2][GRID+2];

  for (genvar row = 0; row < GRID + 2; row++) begin : g_grid_row
    for (genvar column = 0; column < GRID + 2; column++) begin : g_grid_column
      if (row == 0 || column == 0) begin : g_outer
        assign grid[row][column] = '0;
      end else if (row <= GRID && column <= GRID) begin : g_own
        assign grid[row][column] = count_aligned[(row-1)*GRID + column - 1];
      end else if (row <= GRID) begin : g_east
        assign grid[row][column] = east_q[COUNT_W*(row-1) +: COUNT_W];
      end else if (column <= GRID) begin : g_south
        assign grid[row][column] = south_q[COUNT_W*(column-1) +: COUNT_W];
      end else begin : g_corner
        assign grid[row][column] = corner_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Group clock gates
  // --------------------------------------------------------------------------

  logic [GROUPS-1:0] row_sum_enable;
  logic [GROUPS-1:0] row_sum_loaded;
  logic [GROUPS-1:0] sum_enable;
  logic [GROUPS-1:0] sum_loaded;
  logic [GROUPS-1:0] flag_enable;
  logic [GROUPS-1:0] row_sum_clk;
  logic [GROUPS-1:0] sum_clk;
  logic [GROUPS-1:0] flag_clk;
  logic [GROUPS-1:0] mask_now;
  logic [CELLS-1:0]  above;
  logic [CELLS-1:0]  sum_nonzero;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int GROUP_ROW    = group / GROUP_GRID;
    localparam int GROUP_COLUMN = group % GROUP_GRID;
    localparam int LEFT_COLUMN  = (GROUP_COLUMN > 0) ? GROUP_COLUMN - 1 : GROUP_COLUMN;
    localparam int RIGHT_COLUMN = (GROUP_COLUMN < GROUP_GRID - 1) ? GROUP_COLUMN + 1 : GROUP_COLUMN;
    localparam int UPPER_ROW    = (GROUP_ROW > 0) ? GROUP_ROW - 1 : GROUP_ROW;
    localparam int LOWER_ROW    = (GROUP_ROW < GROUP_GRID - 1) ? GROUP_ROW + 1 : GROUP_ROW;
    localparam logic [CELLS-1:0] MEMBERS = group_members(group);

    logic from_counts;
    logic from_east;
    logic from_south;
    logic group_above;
    logic group_active_q;
    logic [7:0] run_q;
    logic run_enable;
    logic run_clk;
    logic mask_used_q;

    // Row sums read the groups left and right, and the bottom groups also
    // hold the row sums of the south neighbor's row 15.
    assign from_counts = aligned_loaded[GROUP_ROW*GROUP_GRID + LEFT_COLUMN]
                       | aligned_loaded[group]
                       | aligned_loaded[GROUP_ROW*GROUP_GRID + RIGHT_COLUMN];

    if (GROUP_COLUMN == GROUP_GRID - 1) begin : g_east_edge
      assign from_east = east_loaded[GROUP_ROW];
    end else begin : g_east_inner
      assign from_east = 1'b0;
    end

    if (GROUP_ROW == GROUP_GRID - 1 && GROUP_COLUMN == GROUP_GRID - 1) begin : g_south_corner
      assign from_south = south_loaded[LEFT_COLUMN] | south_loaded[GROUP_COLUMN] | corner_loaded;
    end else if (GROUP_ROW == GROUP_GRID - 1) begin : g_south_edge
      assign from_south = south_loaded[LEFT_COLUMN] | south_loaded[GROUP_COLUMN] | south_loaded[RIGHT_COLUMN];
    end else begin : g_south_inner
      assign from_south = 1'b0;
    end

    assign row_sum_enable[group] = from_counts | from_east | from_south | !rst_n;

    assign sum_enable[group] = row_sum_loaded[UPPER_ROW*GROUP_GRID + GROUP_COLUMN]
                             | row_sum_loaded[group]
                             | row_sum_loaded[LOWER_ROW*GROUP_GRID + GROUP_COLUMN]
                             | !rst_n;

    // A threshold or mask change reloads the flags even with the sums still
    assign flag_enable[group] = sum_loaded[group]
                              | threshold_changed
                              | (mask_now[group] ^ mask_used_q)
                              | !rst_n;

    ptf_clock_gate u_row_sum_gate (
      .clk         (clk),
      .enable      (row_sum_enable[group]),
      .test_enable (scan_en),
      .gated_clk   (row_sum_clk[group])
    );

    ptf_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (sum_enable[group]),
      .test_enable (scan_en),
      .gated_clk   (sum_clk[group])
    );

    ptf_clock_gate u_flag_gate (
      .clk         (clk),
      .enable      (flag_enable[group]),
      .test_enable (scan_en),
      .gated_clk   (flag_clk[group])
    );

    // Persistence count and mask. The run gate opens on any nonzero sum or a
    // zero threshold, which covers every cycle above threshold and keeps the
    // compares off the gate enable.
    always_ff @(posedge sum_clk[group]) begin
      group_active_q <= |(sum_nonzero & MEMBERS);
    end

    assign group_above = |(above & MEMBERS);
    assign run_enable  = group_active_q | (threshold == '0) | (run_q != '0) | !rst_n;
    assign mask_now[group] = (mask_limit != '0) & (run_q > mask_limit);

    ptf_clock_gate u_run_gate (
      .clk         (clk),
      .enable      (run_enable),
      .test_enable (scan_en),
      .gated_clk   (run_clk)
    );

    always_ff @(posedge run_clk) begin
      if (!rst_n || !group_above) begin
        run_q <= '0;
      end else if (run_q != 8'hFF) begin
        run_q <= run_q + 8'd1;
      end
    end

    always_ff @(posedge flag_clk[group]) begin
      mask_used_q <= mask_now[group];
    end

    assign mask_in_use[group] = mask_used_q;
  end

  logic row_sum_loaded_clk;
  logic sum_loaded_clk;

  ptf_clock_gate u_row_sum_loaded_gate (
    .clk         (clk),
    .enable      (|row_sum_enable | |row_sum_loaded),
    .test_enable (scan_en),
    .gated_clk   (row_sum_loaded_clk)
  );

  ptf_clock_gate u_sum_loaded_gate (
    .clk         (clk),
    .enable      (|sum_enable | |sum_loaded),
    .test_enable (scan_en),
    .gated_clk   (sum_loaded_clk)
  );

  always_ff @(posedge row_sum_loaded_clk) begin
    row_sum_loaded <= row_sum_enable;
  end

  always_ff @(posedge sum_loaded_clk) begin
    sum_loaded <= sum_enable;
  end

  // --------------------------------------------------------------------------
  // Row sums (B6), 3x3 sums (B7), pass flags (B8)
  // --------------------------------------------------------------------------

  // Row index i of the row sums stands for sensor row i - 1, so row 0 is the
  // zero row beyond the outer edge and row GRID + 1 the south neighbor's.
  logic [ROW_SUM_W-1:0] row_sum [GRID+2][GRID];

  for (genvar column = 0; column < GRID; column++) begin : g_outer_sum
    assign row_sum[0][column] = '0;
  end

  for (genvar row = 1; row < GRID + 2; row++) begin : g_row_sum_row
    for (genvar column = 0; column < GRID; column++) begin : g_row_sum_column
      localparam int GROUP = group_of((row <= GRID) ? row - 1 : GRID - 1, column);

      logic [ROW_SUM_W-1:0] row_sum_q;

      always_ff @(posedge row_sum_clk[GROUP]) begin
        row_sum_q <= ROW_SUM_W'(grid[row][column]) + ROW_SUM_W'(grid[row][column+1]) + ROW_SUM_W'(grid[row][column+2]);
      end

      assign row_sum[row][column] = row_sum_q;
    end
  end

  for (genvar x = 0; x < CELLS; x++) begin : g_cell
    localparam int ROW    = x / GRID;
    localparam int COLUMN = x % GRID;
    localparam int GROUP  = group_of(ROW, COLUMN);

    logic [SUM_W-1:0] sum_next;
    logic [SUM_W-1:0] sum_q;
    logic             pass_q;

    assign sum_next       = SUM_W'(row_sum[ROW][COLUMN]) + SUM_W'(row_sum[ROW+1][COLUMN]) + SUM_W'(row_sum[ROW+2][COLUMN]);
    assign sum_nonzero[x]   = (sum_next != '0);

    always_ff @(posedge sum_clk[GROUP]) begin
      sum_q <= sum_next;
    end

    assign above[x] = COMPARE_W'(sum_q) >= COMPARE_W'(threshold);

    always_ff @(posedge flag_clk[GROUP]) begin
      pass_q <= above[x] & !mask_now[GROUP];
    end

    assign pass[x] = pass_q;
  end

endmodule
