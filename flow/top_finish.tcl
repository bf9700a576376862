# ==========================================================================
# top_finish.tcl  Top fill, final database, parasitics and timing
# ==========================================================================

source $::env(FLOW_DIR)/lib/corners.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/measure.tcl
load_stage $build_dir/6_route.odb

report_floorplan_figures $build_dir/reports/final.figures

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

# Plain fillers of every flavour, as in the partitions, since decap cells
# carry M1 that can break spacing to the wires already routed.
set fillers [lmap flavour $place_flavours { string cat FILLER*_ASAP7_75t_$flavour }]
filler_placement $fillers
global_connect
check_placement -verbose

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

save_stage final
write_verilog -remove_cells [concat $tap_master $fillers] $build_dir/final.v

# --------------------------------------------------------------------------
# Timing on extracted wires
# --------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/final.spef
}
report_clock_skew
report_partition_clocks final
report_timing_only final
