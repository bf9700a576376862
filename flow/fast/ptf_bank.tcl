# ==========================================================================
# ptf_bank.tcl  Bank settings of the 1.2 GHz grade
# ==========================================================================

# Read after the bank's own settings in every stage of the grade.

# Global route: at 0.15 the grade's bank left one row of 23 M6 gcell edges
# over the west end of the east delay SRAM one track over capacity after
# repair, each with free tracks (run grade-1). M6 keeps a tenth back here.
set m6_route_adjustment 0.10
