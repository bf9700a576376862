# ==========================================================================
# ptf_merge.tcl  Merge settings of the 1.2 GHz grade
# ==========================================================================

# Read after the level's own settings in every stage of the grade. The
# grade uses the release settings unless set below.

# Placement: at the release density of 0.60 the grade's merge, with the
# cells of the 833.3 ps synthesis and repair, left a column of trigger store logic at
# x = 19 to 23 um, y = 113 to 115 um at 107% of what detailed routing can
# fill, and the route stage's own global route had one vertical gcell edge
# over capacity there (run grade-2). The cells spread to 0.55.
set place_density 0.55

# Pins: those of the eco2 layout, so that the grade replaces it in place
set pin_list [file join [file dirname [info script]] ptf_merge.pins]

# Repair: the merge's scan enable tree left 25 SE pins above the slew limit
# of 0.32 ns at SS (0.40 ns worst) in sign-off, which the repair had not
# seen under case analysis (run grade-5). Every level repairs that tree too.
set repair_scan_enable 1
