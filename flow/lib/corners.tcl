# ==========================================================================
# corners.tcl  Slow and fast corners for the stages after placement
# ==========================================================================

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set flow_dir  $::env(FLOW_DIR)
set sdc_file  $::env(SDC_FILE)

source $flow_dir/lib/platform.tcl

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

# Setup is repaired at SS and hold at both corners. The SRAMs have one
# typical view, which serves both, and the SDC derates it.
set corners {SS FF}
define_corners {*}$corners

foreach file [lef_files $place_flavours] {
    read_lef $file
}
foreach corner $corners {
    foreach file [concat [liberty_files $corner $place_flavours] [macro_liberty_files]] {
        read_liberty -corner $corner $file
    }
}

source $flow_dir/$level/setup.tcl
source $flow_dir/$level/clock.tcl

# A speed grade's own settings follow the level's. GRADE_FLOW_DIR names the
# grade's folder, which holds a file for each level.
if {[info exists ::env(GRADE_FLOW_DIR)] && $::env(GRADE_FLOW_DIR) ne ""} {
    source $::env(GRADE_FLOW_DIR)/$level.tcl
}

# --------------------------------------------------------------------------
# Stage databases
# --------------------------------------------------------------------------

# The SDC is read after the tree flag, so that its port delays count from
# the mean clock arrival once the tree is in.
proc load_stage {db_file} {
    global sdc_file platform_dir dont_use_cells
    read_db $db_file
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    set_dont_use $dont_use_cells
    set_routing_layers -signal $::routing_layers -clock $::clock_routing_layers
}

proc save_stage {name} {
    global build_dir
    write_db  $build_dir/$name.odb
    write_def $build_dir/$name.def
}

# Worst setup and hold of each corner, added to the stage figures
proc report_corners {name} {
    global build_dir corners
    set channel [open $build_dir/reports/$name.figures a]
    foreach corner $corners {
        set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
        set hold  [sta::worst_slack_scene [sta::find_scene $corner] min]
        puts $channel [format "wns_%s_ps %.1f"  $corner [expr {1e12 * $setup}]]
        puts $channel [format "hold_%s_ps %.1f" $corner [expr {1e12 * $hold}]]
        puts [format "%s: setup %.1f ps, hold %.1f ps" $corner [expr {1e12 * $setup}] [expr {1e12 * $hold}]]
    }
    close $channel
}

# Paths and slack alone, for a database whose fill would count as cells
proc report_timing_only {name} {
    global build_dir
    set file $build_dir/reports/$name.rpt
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $file
    report_checks -path_delay min -group_path_count 5 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    set channel [open $build_dir/reports/$name.figures a]
    puts $channel [format "wns_ps %.1f"  [expr {1e12 * [sta::worst_slack_cmd max]}]]
    puts $channel [format "tns_ps %.1f"  [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
    puts $channel [format "hold_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]
    close $channel
    report_corners $name
}
