# ==========================================================================
# place.tcl  Repair and detailed placement
# ==========================================================================

source $::env(FLOW_DIR)/lib/setup.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/measure.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/repair.tcl
load_stage $build_dir/4_1_global.odb
estimate_parasitics -placement

# The channel blockages have kept room for the SRAM hold buffers through
# global placement. The detailed placer refuses fixed taps under a
# blockage, so they go before legalization.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

repair_design_stage
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_place

# Congestion estimate for the record; the routing stage routes anew
global_route -verbose -allow_congestion -congestion_report_file $build_dir/reports/4_place_congestion.rpt

save_stage 4_place
write_verilog -remove_cells [list $tap_master] $build_dir/4_place.v
