# ==========================================================================
# global_place.tcl  Global placement with scan stitching
# ==========================================================================

source $::env(FLOW_DIR)/lib/setup.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/measure.tcl
source $flow_dir/lib/report.tcl
load_stage $build_dir/3_pdn.odb

# A first wire-length placement gives the flop positions by which the
# chains are ordered.
global_placement -density $place_density
scan_stitch $scan_chains $scan_band $sync_first_stage $build_dir/scan_chains.txt

global_placement -timing_driven -skip_initial_place -density $place_density

# Spare cells for a metal-only change
source $flow_dir/lib/spares.tcl
foreach {site patterns} $spare_sites {
    place_spares $site $patterns clk
}
global_connect

estimate_parasitics -placement
report_stage 4_1_global

save_stage 4_1_global
write_verilog -remove_cells [list $tap_master] $build_dir/4_1_global.v
