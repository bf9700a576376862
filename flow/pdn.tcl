# ==========================================================================
# pdn.tcl  Power grid stage
# ==========================================================================

source $::env(FLOW_DIR)/lib/setup.tcl
load_stage $build_dir/2_floorplan.odb

source $flow_dir/lib/pdn.tcl
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
