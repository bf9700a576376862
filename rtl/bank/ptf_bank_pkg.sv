// ==========================================================================
// ptf_bank_pkg.sv  Bank sizes and readout group helpers
// ==========================================================================

package ptf_bank_pkg;

  import ptf_pkg::*;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int GROUP_SIDE  = 4;
  localparam int GROUP_GRID  = GRID / GROUP_SIDE;
  localparam int ROW_SUM_W   = $clog2(3 * COUNT_MAX + 1);
  localparam int COMPARE_W   = (SUM_W > THR_W) ? SUM_W : THR_W;
  localparam int STRIPE_W    = 64;
  localparam int STRIPES     = CELLS / STRIPE_W;

  // --------------------------------------------------------------------------
  // Readout groups
  // --------------------------------------------------------------------------

  function automatic int group_of(input int row, input int column);
    return (row / GROUP_SIDE) * GROUP_GRID + column / GROUP_SIDE;
  endfunction

  function automatic logic [CELLS-1:0] group_members(input int group);
    logic [CELLS-1:0] members;
    members = '0;
    for (int x = 0; x < CELLS; x++) begin
      if (group_of(x / GRID, x % GRID) == group) begin
        members[x] = 1'b1;
      end
    end
    return members;
  endfunction

endpackage
