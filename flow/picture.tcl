# ==========================================================================
# picture.tcl  Layout picture from a stage's DEF
# ==========================================================================

source $::env(FLOW_DIR)/lib/platform.tcl

foreach file [lef_files $place_flavours] {
    read_lef $file
}
read_def $::env(PICTURE_DEF)

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
