# ==========================================================================
# views.tcl  Partition abstract, timing view and netlist
# ==========================================================================

set level      $::env(LEVEL)
set build_dir  $::env(BUILD_DIR)
set flow_dir   $::env(FLOW_DIR)
set corner     $::env(VIEW_CORNER)
set stage      $::env(VIEW_STAGE)
set view_dir   $build_dir/views

source $flow_dir/lib/platform.tcl

# --------------------------------------------------------------------------
# One corner
# --------------------------------------------------------------------------

# Only this corner's Liberty is loaded. With several corners in one
# session the fast view takes the slow clock-to-output.
foreach file [lef_files $place_flavours] {
    read_lef $file
}
foreach file [concat [liberty_files $corner $place_flavours] [macro_liberty_files]] {
    read_liberty $file
}

read_db $build_dir/$stage.odb

# --------------------------------------------------------------------------
# Constraints without driving cells
# --------------------------------------------------------------------------

# A driving cell on the clock port is counted into every arc of the model
# (about 25 ps), which makes the top read hold from the view as better than
# it is. The mode files are copied with those lines dropped.
set sdc_copy $view_dir/sdc_$corner
file mkdir $sdc_copy
set dropped 0
foreach file [glob [file dirname $::env(SDC_FILE)]/*.sdc] {
    set text {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*set_driving_cell\M} $line]} {
            incr dropped
            continue
        }
        lappend text $line
    }
    close $channel
    set channel [open $sdc_copy/[file tail $file] w]
    puts -nonewline $channel [join $text \n]
    close $channel
}
if {$dropped == 0} {
    error "views: no set_driving_cell line found in [file dirname $::env(SDC_FILE)]"
}
read_sdc $sdc_copy/[file tail $::env(SDC_FILE)]

source $platform_dir/setRC.tcl
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

write_timing_model -library_name ${level}_$corner $view_dir/${level}_$corner.lib

# The abstract and netlist do not depend on the corner, so the slow
# session writes them.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
    write_verilog -remove_cells [list $tap_master] $view_dir/$level.v
}
