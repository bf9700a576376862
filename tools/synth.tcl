# ==========================================================================
# synth.tcl  Partition synthesis with gatesyn at the slow corner
# ==========================================================================

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir/reports

source $::env(FLOW_DIR)/lib/platform.tcl

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# The first file sets the units (ps, fF), so the macros' ns views come last.
foreach file [concat [liberty_files SS $synth_flavours] [macro_liberty_files]] {
    read_liberty $file
}
set_dont_use $synth_dont_use_cells

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

set_thread_count $::env(SYNTH_THREADS)

# Registers keep their RTL names and polarity, so that the sign-off RTL
# check and the scan swap see one flop for each register bit.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

set defines {}
foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
}
read_rtl -top $top {*}$defines {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/synth_stages

# --------------------------------------------------------------------------
# Reports and netlist
# --------------------------------------------------------------------------

report_results              > $out_dir/reports/1_synth_results.rpt
report_cell_usage           > $out_dir/reports/1_synth_cells.rpt
report_design_area          > $out_dir/reports/1_synth_area.rpt
report_checks -path_count 5 > $out_dir/reports/1_synth_paths.rpt
write_netlist $out_dir/synth.v
