# ==========================================================================
# picture.tcl  Layout picture from a stage's DEF
# ==========================================================================

source $::env(FLOW_DIR)/lib/platform.tcl

foreach file [lef_files $place_flavours] {
    read_lef $file
}
read_def $::env(PICTURE_DEF)

# Supply nets hide the cells at this scale
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)
