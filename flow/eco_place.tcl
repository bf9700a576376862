# ==========================================================================
# eco_place.tcl  Late change on the routed database, to global route
# ==========================================================================

source $::env(FLOW_DIR)/lib/corners.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/measure.tcl
source $flow_dir/lib/route.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/eco/patch.tcl
source $flow_dir/eco/report.tcl
source $::env(ECO_SETTINGS)

set base_dir $::env(ECO_BASE)
file mkdir $build_dir/reports
load_stage $base_dir/final.odb
if {$level eq "ptf_top" && [info exists ::env(TOP_PNR_HOOK)]} {
    source $::env(TOP_PNR_HOOK)
}

# --------------------------------------------------------------------------
# Base timing
# --------------------------------------------------------------------------

foreach corner $corners {
    read_spef -corner $corner $base_dir/final.spef
}
report_timing_only eco_base
eco_report_paths eco_base 1

# --------------------------------------------------------------------------
# Edits
# --------------------------------------------------------------------------

remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before $inst [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

set eco_chains [eco_read_chains $base_dir/scan_chains.txt]
source $::env(ECO_PATCH)
eco_hook_registers $eco_spare_pattern $eco_spare_reach
eco_write_chains $eco_chains $build_dir/scan_chains.txt

# --------------------------------------------------------------------------
# Legal sites and repair of the new logic
# --------------------------------------------------------------------------

# Every cell of the base is locked, so the legalizer moves new cells only.
eco_legalize

# Only the new cells and the nets that reach them may change. The cells of
# the base and the nets among them are held while repair runs.
estimate_parasitics -placement
set held [eco_hold_base]
set before_repair [lmap inst [$block getInsts] { $inst getName }]
set added_names [lmap inst $eco_added { $inst getName }]
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
eco_release $held
eco_note_repairs $before_repair $added_names
eco_legalize
check_placement -verbose

set moved {}
set resized {}
foreach inst [$block getInsts] {
    if {![dict exists $before $inst] || [eco_is_new $inst]} continue
    lassign [dict get $before $inst] location master
    if {[$inst getLocation] ne $location} {
        lappend moved [$inst getName]
        foreach iterm [$inst getITerms] {
            eco_touch [$iterm getNet]
        }
    }
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized [$inst getName]
    }
}

# --------------------------------------------------------------------------
# Incremental route
# --------------------------------------------------------------------------

# The wires of every net whose pins changed are taken out, so that the
# router draws them anew from the updated guides.
set destroyed 0
foreach name [dict keys $eco_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "ECO: wires of $destroyed nets taken out"

clear_route_markers
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_place_congestion.rpt
set overflow [route_overflow]

estimate_parasitics -global_routing
report_timing_only eco_place
eco_report_paths eco_place
eco_record_cells $build_dir/reports/eco_place.figures $moved $resized
set channel [open $build_dir/reports/eco_place.figures a]
puts $channel "overflow $overflow"
close $channel

save_stage eco_place
if {$overflow > 0} {
    error "eco: $overflow gcell edges over capacity after the incremental route"
}
if {[llength $moved] > $eco_move_limit} {
    error "eco: [llength $moved] cells of the base moved, over the limit of $eco_move_limit"
}
