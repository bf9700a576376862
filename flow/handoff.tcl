# ==========================================================================
# handoff.tcl  Top abstract, timing models, netlist and parasitics
# ==========================================================================

set build_dir   $::env(BUILD_DIR)
set flow_dir    $::env(FLOW_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir    $::env(HANDOFF_WORK)
set step        $::env(HANDOFF_STEP)
set sdc_file    $::env(SDC_FILE)
set view_dirs   $::env(HANDOFF_VIEWS)

source $flow_dir/lib/platform.tcl

# --------------------------------------------------------------------------
# Physical views
# --------------------------------------------------------------------------

foreach file [lef_files $place_flavours] {
    read_lef $file
}
# A revision's partitions need not lie beside its top, so each view
# folder is named.
dict for {partition folder} $view_dirs {
    read_lef $folder/$partition.lef
}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# Runs only when the finish stage left no SPEF beside the database
if {$step eq "parasitics"} {
    read_db $build_dir/final.odb
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $handoff_dir/ptf_top.spef
    exit
}

# --------------------------------------------------------------------------
# Timing views of one corner
# --------------------------------------------------------------------------

# Only this corner's Liberty is loaded. With several corners in one
# session the fast model takes the slow clock-to-output.
set corner $step
foreach file [concat [liberty_files $corner $place_flavours] [macro_liberty_files]] {
    read_liberty $file
}
dict for {partition folder} $view_dirs {
    read_liberty $folder/${partition}_$corner.lib
}

read_db $build_dir/final.odb

# --------------------------------------------------------------------------
# Constraints without driving cells
# --------------------------------------------------------------------------

# The driving cell on clk would be counted into every arc of the model
# (about 25 ps), and the integrator would read hold at the block's inputs
# as better than it is. The mode files are copied with those lines dropped.
set sdc_copy $work_dir/sdc_$corner
file mkdir $sdc_copy
set dropped 0
foreach file [glob [file dirname $sdc_file]/*.sdc] {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
    incr dropped [expr {[llength $lines] - [llength $kept]}]
    set channel [open $sdc_copy/[file tail $file] w]
    puts -nonewline $channel [join $kept \n]
    close $channel
}
if {$dropped == 0} {
    error "handoff: no set_driving_cell line found in [file dirname $sdc_file]"
}

# Port delays count from the mean register arrival once the tree is built
set ::clock_tree_built 1
read_sdc $sdc_copy/[file tail $sdc_file]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

read_spef $handoff_dir/ptf_top.spef

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

write_timing_model -library_name ptf_top_$corner $handoff_dir/ptf_top_$corner.lib

# The abstract and netlist do not depend on the corner, so the slow
# session writes them.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/ptf_top.lef
    set fillers [lmap flavour $place_flavours { string cat FILLER*_ASAP7_75t_$flavour }]
    write_verilog -remove_cells [concat $tap_master $fillers] $handoff_dir/ptf_top.v
}
