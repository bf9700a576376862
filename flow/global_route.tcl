# ==========================================================================
# global_route.tcl  Global route and repair on routed wires
# ==========================================================================

source $::env(FLOW_DIR)/lib/corners.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/measure.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/route.tcl
source $flow_dir/lib/repair.tcl
load_stage $build_dir/5_cts.odb

# --------------------------------------------------------------------------
# Capacity
# --------------------------------------------------------------------------

# The platform keeps a quarter of every layer back for detailed routing.
# M6 keeps less, because its supply straps are already counted as blocked,
# and the east delay SRAM's pin edge in the bank overflowed on M6 at 0.25.
# A grade's settings may name another share for M6.
if {![info exists m6_route_adjustment]} {
    set m6_route_adjustment 0.15
}
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 $m6_route_adjustment

# --------------------------------------------------------------------------
# Route and repair
# --------------------------------------------------------------------------

clear_route_markers
global_route -congestion_report_file $build_dir/reports/6_1_congestion.rpt -verbose
puts "Route: [route_overflow] gcell edges over capacity before repair"
estimate_parasitics -global_routing
report_stage 6_1_global_route_first
report_corners 6_1_global_route_first

clear_route_markers
global_route -start_incremental
repair_design_stage
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/6_1_congestion_repaired.rpt
set overflow [route_overflow]

estimate_parasitics -global_routing
report_clock_skew
report_stage 6_1_global_route
report_corners 6_1_global_route
set channel [open $build_dir/reports/6_1_global_route.figures a]
puts $channel "overflow $overflow"
close $channel

# The database is kept for inspection, and the stage fails on overflow
save_stage 6_1_global_route
if {$overflow > 0} {
    error "route: $overflow gcell edges over capacity after repair"
}
