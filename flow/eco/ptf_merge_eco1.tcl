# ==========================================================================
# ptf_merge_eco1.tcl  Hold-off change beside the E6 loop
# ==========================================================================

# The E6 loop runs between the trigger state registers, which now include
# the hold-off flag. Its counter is read apart.
set eco_loop_registers {
    u_trigger.state* u_trigger.held_count* u_trigger.first_time* u_trigger.holdoff$*
}
set eco_paths [list \
    e6_loop $eco_loop_registers $eco_loop_registers \
    holdoff {u_trigger.holdoff*} {u_trigger.holdoff*}]

set eco_spare_pattern spare_trigger_*
set eco_spare_reach   30
set eco_move_limit    200
