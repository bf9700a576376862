# ==========================================================================
# cts.tcl  Clock tree, setup and hold repair
# ==========================================================================

source $::env(FLOW_DIR)/lib/corners.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/measure.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/lib/repair.tcl

# The placed database is read with ideal clocks
read_db $build_dir/4_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------

# Sign-off wants a buffer between every switching port and its logic. A
# merge output (evt_valid) also fed logic inside before it had one.
buffer_ports -inputs -outputs
detailed_placement

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------

set detached [detach_macro_clocks $macro_clock_pins]

# The platform prices clock wires at 51 ohm/um, while the trunks run on M5
# at 19.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set tool_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}$tool_args

attach_macro_clocks $detached $macro_clock_buffer
detailed_placement
check_placement

# --------------------------------------------------------------------------
# Repair with the tree
# --------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_stage 5_cts_tree
report_corners 5_cts_tree

repair_design_stage
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_stage 5_cts
report_corners 5_cts

save_stage 5_cts
