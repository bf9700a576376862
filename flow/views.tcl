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

# Behind a clock tree the clock is propagated, so that the clock pin's
# insertion delay goes into the model's clock tree path arcs, which the
# top's tree balances against. A placed stage keeps ideal clocks.
set tree_built [expr {![string match {[1-4]_*} $stage]}]
set ::clock_tree_built $tree_built
read_sdc $sdc_copy/[file tail $::env(SDC_FILE)]
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

source $platform_dir/setRC.tcl
set spef_file $build_dir/$stage.spef
if {[file exists $spef_file]} {
    read_spef $spef_file
} elseif {$stage eq "final"} {
    error "views: no parasitics $spef_file for the routed stage"
} else {
    estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

write_timing_model -library_name ${level}_$corner $view_dir/${level}_$corner.lib

# The model's clock tree path is the latest register. The top balances
# the mean insertion delay of the registers, which is written beside it
# (zero with ideal clocks).
set late {}
set early {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    lappend late  [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
}
set channel [open $view_dir/${level}_$corner.clock w]
puts $channel [format "registers     %d"   [llength $late]]
puts $channel [format "late_mean_ps  %.1f" [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
puts $channel [format "early_mean_ps %.1f" [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
puts $channel [format "late_max_ps   %.1f" [tcl::mathfunc::max {*}$late]]
puts $channel [format "early_min_ps  %.1f" [tcl::mathfunc::min {*}$early]]
close $channel

# The abstract and netlist do not depend on the corner, so the slow
# session writes them.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
    write_verilog -remove_cells [list $tap_master] $view_dir/$level.v
}
