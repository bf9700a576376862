# ==========================================================================
# ptf_top_eco2.tcl  Top with the eco2 banks
# ==========================================================================

# The new status bit runs from the merge into the core shadow, and from
# the ring snapshot into the register read data. The crossing between
# them is not timed.
set eco_paths {
    status_core {u_merge} {u_status_crossing.shadow*}
    status_ring {u_status_crossing.ring_status*} {u_ring.frame_data*}
}

set eco_spare_pattern spare_*
set eco_spare_reach   30
set eco_move_limit    200
