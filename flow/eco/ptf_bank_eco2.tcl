# ==========================================================================
# ptf_bank_eco2.tcl  Group mask in the threshold maximum
# ==========================================================================

# The worst setup path of the base runs from the group averages to the
# quarter maxima, which the change passes through the mask term.
set eco_paths {
    threshold {u_threshold.g_group*.average_q*} {u_threshold.g_quarter*.quarter_q*}
}

set eco_spare_pattern spare_threshold_*
set eco_spare_reach   30
set eco_move_limit    200
