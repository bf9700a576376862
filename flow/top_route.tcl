# ==========================================================================
# top_route.tcl  Top detailed route to M7
# ==========================================================================

source $::env(FLOW_DIR)/lib/corners.tcl
source $flow_dir/lib/route.tcl
load_stage $build_dir/6_1_global_route.odb

# The route follows the guides of the global route stage, which ended
# without overflow. A fresh global route here is not repeatable: it left
# one gcell edge over by a track at the corner where the survivor bus
# turns from the middle channel into the merge channel.
set overflow [route_overflow]
if {$overflow > 0} {
    error "route: $overflow gcell edges over capacity in the global route"
}
set unguided {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {![llength [$net getGuides]]} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided]} {
    error "route: [llength $unguided] nets have no guides, first [lindex $unguided 0]"
}

set drc_report $build_dir/reports/6_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1

save_stage 6_route

set violations [route_violations $drc_report]
set channel [open $build_dir/reports/6_route.figures w]
puts $channel "drc $violations"
close $channel
if {$violations > 0} {
    error "route: $violations violations left, see $drc_report"
}
