// ==========================================================================
// ptf_pkg.sv  Shared sizes of the filter and trigger
// ==========================================================================

package ptf_pkg;

  // Window count
  localparam int COUNT_W = 2;
  localparam int COUNT_MAX = (1 << COUNT_W) - 1;
  localparam int SUM_MAX = 9 * COUNT_MAX;
  localparam int SUM_W = $clog2(SUM_MAX + 1);
  localparam int THR_W = 6;

  // Sensor grid
  localparam int GRID = 16;
  localparam int CELLS = GRID * GRID;
  localparam int GROUPS = 16;
  localparam int WINDOW = 64;
  localparam int DECISION_OFFSET = 56;

  // Hit and survivor words
  localparam int LANES = 4;
  localparam int ADDR_W = 8;
  localparam int TS_W = 16;
  localparam int HIT_W = ADDR_W + TS_W;
  localparam int SURV_LANES = 2;
  localparam int MERGE_LANES = 8;

  // Edge counts a bank
  localparam int EDGE_W = 16 * COUNT_W;

  // Event storage
  localparam int EVENT_PHOTONS = 64;
  localparam int PHOTON_W = 32;

endpackage
