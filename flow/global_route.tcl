# ==========================================================================
# global_route.tcl  Global route and repair on routed wires
# ==========================================================================

source $::env(FLOW_DIR)/lib/corners.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/measure.tcl
source $flow_dir/lib/report.tcl
load_stage $build_dir/5_cts.odb

# --------------------------------------------------------------------------
# Capacity
# --------------------------------------------------------------------------

# The platform keeps a quarter of every layer back for detailed routing.
# M6 keeps less, because its supply straps are already counted as blocked,
# and the east delay SRAM's pin edge in the bank overflowed on M6 at 0.25.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.15

# --------------------------------------------------------------------------
# Route and repair
# --------------------------------------------------------------------------

# Without -allow_congestion the stage stops on any overflow
global_route -congestion_report_file $build_dir/reports/6_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 6_1_global_route_first
report_corners 6_1_global_route_first

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/6_1_congestion_repaired.rpt

estimate_parasitics -global_routing
report_clock_skew
report_stage 6_1_global_route
report_corners 6_1_global_route

save_stage 6_1_global_route
