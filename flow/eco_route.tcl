# ==========================================================================
# eco_route.tcl  Detailed route, fill and timing of a late change
# ==========================================================================

source $::env(FLOW_DIR)/lib/corners.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/measure.tcl
source $flow_dir/lib/route.tcl
source $flow_dir/eco/report.tcl
source $::env(ECO_SETTINGS)
load_stage $build_dir/eco_place.odb

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

# The router keeps the wires of the base and draws the nets that the
# change left without one, along the guides of the incremental route.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        if {![llength [$net getGuides]]} {
            error "eco: net [$net getName] has neither wire nor guides"
        }
    }
}
puts "ECO: $unrouted nets to route"

set drc_report $build_dir/reports/eco_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1

set violations [route_violations $drc_report]
set antennas [check_antennas -report_file $build_dir/reports/eco_route_antennas.rpt]
report_floorplan_figures $build_dir/reports/final.figures
set channel [open $build_dir/reports/final.figures a]
puts $channel "drc $violations"
puts $channel "antennas $antennas"
close $channel
if {$violations > 0 || $antennas > 0} {
    save_stage eco_route
    error "eco: $violations route violations and $antennas antenna violations left, see $drc_report"
}

# --------------------------------------------------------------------------
# Fill and checks
# --------------------------------------------------------------------------

# Plain fillers of every flavour, as in the base
set fillers [lmap flavour $place_flavours { string cat FILLER*_ASAP7_75t_$flavour }]
filler_placement $fillers
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

save_stage final
write_verilog -remove_cells [concat $tap_master $fillers] $build_dir/final.v

# --------------------------------------------------------------------------
# Timing on extracted wires
# --------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/final.spef
}
report_clock_skew
if {$level eq "ptf_top"} {
    report_partition_clocks final
}
report_timing_only final
eco_report_paths final
