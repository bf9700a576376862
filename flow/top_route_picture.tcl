# ==========================================================================
# top_route_picture.tcl  Routed top picture with the partition abstracts
# ==========================================================================

source $::env(FLOW_DIR)/lib/platform.tcl

foreach file [lef_files $place_flavours] {
    read_lef $file
}
foreach partition {ptf_bank ptf_merge} {
    read_lef [file join [file dirname $::env(BUILD_DIR)] $partition views $partition.lef]
}
read_def $::env(PICTURE_DEF)

# Supply nets hide the channels' wiring at this scale
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)
