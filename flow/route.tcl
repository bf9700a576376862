# ==========================================================================
# route.tcl  Detailed route
# ==========================================================================

source $::env(FLOW_DIR)/lib/corners.tcl
source $flow_dir/lib/route.tcl
load_stage $build_dir/6_1_global_route.odb

# The detailed router takes its guides from a global route of this
# session, which must have no overflow.
clear_route_markers
global_route -congestion_report_file $build_dir/reports/6_route_congestion.rpt
set overflow [route_overflow]
if {$overflow > 0} {
    error "route: $overflow gcell edges over capacity"
}

set drc_report $build_dir/reports/6_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1

save_stage 6_route

# The database is kept for inspection, and the stage fails on any marker
set violations [route_violations $drc_report]
set channel [open $build_dir/reports/6_route.figures w]
puts $channel "drc $violations"
close $channel
if {$violations > 0} {
    error "route: $violations violations left, see $drc_report"
}
