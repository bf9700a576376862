# ==========================================================================
# setup.tcl  Views, corner and wire models for a partition
# ==========================================================================

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set flow_dir  $::env(FLOW_DIR)
set sdc_file  $::env(SDC_FILE)

source $flow_dir/lib/platform.tcl

foreach file [lef_files $place_flavours] {
    read_lef $file
}
foreach file [concat [liberty_files SS $place_flavours] [macro_liberty_files]] {
    read_liberty $file
}

source $flow_dir/$level/setup.tcl

# A speed grade's own settings follow the level's. GRADE_FLOW_DIR names the
# grade's folder, which holds a file for each level.
if {[info exists ::env(GRADE_FLOW_DIR)] && $::env(GRADE_FLOW_DIR) ne ""} {
    source $::env(GRADE_FLOW_DIR)/$level.tcl
}

proc load_stage {db_file} {
    global sdc_file platform_dir dont_use_cells
    read_db $db_file
    read_sdc $sdc_file
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
    set_routing_layers -signal $::routing_layers -clock $::routing_layers
}

proc save_stage {name} {
    global build_dir
    write_db  $build_dir/$name.odb
    write_def $build_dir/$name.def
}
