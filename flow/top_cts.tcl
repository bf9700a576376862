# ==========================================================================
# top_cts.tcl  Top clock tree to the partitions, repair
# ==========================================================================

source $::env(FLOW_DIR)/lib/corners.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/measure.tcl
source $flow_dir/lib/report.tcl

read_db $build_dir/4_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# Settings of the layout tool's own
if {[info exists ::env(TOP_PNR_HOOK)]} {
    source $::env(TOP_PNR_HOOK)
}

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------

buffer_ports -inputs -outputs
detailed_placement

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# The partition clock pins are sinks with the insertion delay of their
# views, so the tree starts them early by that much.
set tool_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}$tool_args
detailed_placement
check_placement

# --------------------------------------------------------------------------
# Repair with the tree
# --------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_partition_clocks 5_cts_tree
report_stage 5_cts_tree
report_corners 5_cts_tree

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_partition_clocks 5_cts
report_stage 5_cts
report_corners 5_cts

save_stage 5_cts
write_verilog -remove_cells [list $tap_master] $build_dir/5_cts.v
