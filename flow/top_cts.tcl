# ==========================================================================
# top_cts.tcl  Top clock tree to the partitions, repair
# ==========================================================================

source $::env(FLOW_DIR)/lib/corners.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/measure.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/repair.tcl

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

# --------------------------------------------------------------------------
# Reset pins in the test modes
# --------------------------------------------------------------------------

# In shift and capture the synchronizers are bypassed and the tester drives
# rst_n and ring_rst_n against their clocks, so the synchronizer flops'
# removal checks and the bypass paths into the reset register stages have
# hold there. The flow times func mode, where these paths are asynchronous
# and have no hold check, so its hold repair leaves them (run final-1 missed
# by 4.2 ps at FF on u_ring_reset_sync). Three buffers behind each pin add
# the delay; the func bound of 888.9 ps and the test budget of 3 ns leave
# ample room for it. Later repair would take them out as needless, so they
# are kept from it.
set block [ord::get_db_block]
foreach port {rst_n ring_rst_n} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "cts: no port $port"
    }
    for {set count 0} {$count < 3} {incr count} {
        set buffer [insert_buffer -net [[$bterm getNet] getName] -buffer_cell $reset_hold_buffer \
            -buffer_name ${port}_test_hold -net_name ${port}_test_hold]
        $buffer setDoNotTouch 1
    }
}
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

unset_case_analysis [get_ports $test_pins]
repair_design_stage
set_case_analysis 0 [get_ports $test_pins]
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
