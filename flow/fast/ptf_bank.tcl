# ==========================================================================
# ptf_bank.tcl  Bank settings of the 1.2 GHz grade
# ==========================================================================

# Read after the bank's own settings in every stage of the grade.

# Global route: at 0.15 the grade's bank left one row of 23 M6 gcell edges
# over the west end of the east delay SRAM one track over capacity after
# repair, each with free tracks (run grade-1). M6 keeps a tenth back here.
set m6_route_adjustment 0.10

# Pins: those of the eco2 layout, so that the grade replaces it in place
set pin_list [file join [file dirname [info script]] ptf_bank.pins]

# Repair: the merge's scan enable tree left 25 SE pins above the slew limit
# of 0.32 ns at SS (0.40 ns worst) in sign-off, which the repair had not
# seen under case analysis (run grade-5). Every level repairs that tree too.
set repair_scan_enable 1
