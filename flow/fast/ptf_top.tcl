# ==========================================================================
# ptf_top.tcl  Top settings of the 1.2 GHz grade
# ==========================================================================

# Read after the level's own settings in every stage of the grade. The
# grade uses the release settings unless set below.

# Global route: at 0.25 the grade's top left two M2 gcell edges in the
# channel between the east banks (x = 230 and 262 um, y = 112 to 115 um)
# one track over capacity after repair, each with free tracks (run
# grade-3). A lower placement density (0.36) moved the overflow but left
# one edge (run grade-4). M2 carries 8% of its capacity over the top, so
# it keeps a fifth back here. With fix 1 in the merge the same channel,
# at x = 224.6 and 267.9 um and y = 111 um, left one M2 and one M4 edge one
# track over (run fix1-grade-1). M4 carries 12% of its capacity over the
# top, and keeps a fifth back too.
set m2_route_adjustment 0.20
set m4_route_adjustment 0.20

# Pins: those of the eco2 layout, so that the grade replaces it in place
set pin_list [file join [file dirname [info script]] ptf_top.pins]

# Repair: the merge's scan enable tree left 25 SE pins above the slew limit
# of 0.32 ns at SS (0.40 ns worst) in sign-off, which the repair had not
# seen under case analysis (run grade-5). Every level repairs that tree too.
set repair_scan_enable 1
