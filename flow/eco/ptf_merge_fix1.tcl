# ==========================================================================
# ptf_merge_fix1.tcl  Late reading of a long-held first time
# ==========================================================================

# The age count and the late flag load with the E6 loop's restart and
# continue terms, and the flag steers the held flags of the next batch.
set eco_loop_registers {
    u_trigger.state* u_trigger.held_count* u_trigger.first_time*
}
set eco_age_registers {
    u_trigger.held_age* u_trigger.first_late*
}
set eco_paths [list \
    e6_loop $eco_loop_registers $eco_loop_registers \
    held_age $eco_age_registers [concat $eco_age_registers u_trigger.e6_held_beyond*]]

# The two spare flip-flops beside the loop stay free for ECO 1, so the
# pattern names no spare.
set eco_spare_pattern spare_trigger_none
set eco_spare_reach   30
set eco_move_limit    200
