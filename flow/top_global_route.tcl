# ==========================================================================
# top_global_route.tcl  Top global route to M7 and repair
# ==========================================================================

source $::env(FLOW_DIR)/lib/corners.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/measure.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/route.tcl
source $flow_dir/lib/repair.tcl
load_stage $build_dir/5_cts.odb
if {[info exists ::env(TOP_PNR_HOOK)]} {
    source $::env(TOP_PNR_HOOK)
}

# --------------------------------------------------------------------------
# Capacity
# --------------------------------------------------------------------------

# Over the partitions only M7 is free, and its supply straps already count
# as blocked, so it keeps back as little as the partitions' M6. A grade's
# settings may name other shares for M2 and M4, the horizontal layers of
# the channels between the banks.
if {![info exists m2_route_adjustment]} {
    set m2_route_adjustment 0.25
}
if {![info exists m4_route_adjustment]} {
    set m4_route_adjustment 0.25
}
set_global_routing_layer_adjustment M2 $m2_route_adjustment
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 $m4_route_adjustment
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6-M7 0.15

# --------------------------------------------------------------------------
# Route and repair
# --------------------------------------------------------------------------

# The router writes a congestion report only where it finds congestion,
# so reports of an earlier run are removed first.
file delete $build_dir/reports/6_1_congestion.rpt $build_dir/reports/6_1_congestion_repaired.rpt

clear_route_markers
global_route -congestion_report_file $build_dir/reports/6_1_congestion.rpt -verbose
puts "Route: [route_overflow] gcell edges over capacity before repair"
estimate_parasitics -global_routing
report_partition_clocks 6_1_global_route_first
report_stage 6_1_global_route_first
report_corners 6_1_global_route_first

clear_route_markers
global_route -start_incremental
balance_partition_clocks -global_routing
unset_case_analysis [get_ports $test_pins]
repair_design_stage
set_case_analysis 0 [get_ports $test_pins]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/6_1_congestion_repaired.rpt
set overflow [route_overflow]

estimate_parasitics -global_routing
report_clock_skew
report_partition_clocks 6_1_global_route
report_stage 6_1_global_route
report_corners 6_1_global_route
set channel [open $build_dir/reports/6_1_global_route.figures a]
puts $channel "overflow $overflow"
close $channel

# The detailed router takes the guides of this route, which are kept in the
# database, so the stage fails on any overflow that it leaves.
save_stage 6_1_global_route
if {$overflow > 0} {
    error "route: $overflow gcell edges over capacity after repair"
}
