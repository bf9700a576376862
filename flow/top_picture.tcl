# ==========================================================================
# top_picture.tcl  Top layout picture with the partition abstracts
# ==========================================================================

source $::env(FLOW_DIR)/lib/platform.tcl

foreach file [lef_files $place_flavours] {
    read_lef $file
}
foreach partition {ptf_bank ptf_merge} {
    read_lef [file join [file dirname $::env(BUILD_DIR)] $partition views $partition.lef]
}
read_def $::env(PICTURE_DEF)

# The supply grid and the partitions' pins cover the channels, so the
# layers are hidden and the cells are drawn as outlines.
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Layers/* false} \
    $::env(PICTURE_FILE)
