# ==========================================================================
# synth_top.tcl  Top synthesis with gatesyn, partitions as views
# ==========================================================================

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir/reports

source $::env(FLOW_DIR)/lib/platform.tcl

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# The partitions enter as cells of their slow-corner timing views, so their
# RTL is never read and their instances stay black boxes.
foreach file [concat [liberty_files SS $synth_flavours] $::env(SYNTH_VIEWS)] {
    read_liberty $file
}
set_dont_use $synth_dont_use_cells

# The two reset synchronizers assert asynchronously, so they keep the
# set/reset flop that the partition list bars. It has no scan twin and
# stays off the chains.
unset_dont_use DFFASRHQNx1_ASAP7*

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

set_thread_count $::env(SYNTH_THREADS)

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

read_rtl -top $top {*}$::env(SYNTH_SOURCES)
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
