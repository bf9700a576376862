# ==========================================================================
# top_floorplan.tcl  Top floorplan stage: partitions, pins, taps, scan swap
# ==========================================================================

source $::env(FLOW_DIR)/lib/setup.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/measure.tcl
source $flow_dir/$level/scan.tcl

read_verilog $build_dir/synth.v
link_design $level
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

source $flow_dir/$level/floorplan.tcl

# A level laid out again may keep the pins of an earlier layout
if {[info exists pin_list]} {
    place_listed_pins $pin_list
}

# Every row in the channels and strips is a short piece beside a
# partition. The shared tap procedure restores any piece that the stock
# step drops and adds taps where a piece has too few.
place_taps $tap_distance $block_halo_x $block_halo_y
report_floorplan_figures $build_dir/reports/2_floorplan_synth.figures

top_scan_swap $reset_sync_flop
report_floorplan_figures $build_dir/reports/2_floorplan.figures

save_stage 2_floorplan
