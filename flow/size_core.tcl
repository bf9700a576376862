# ==========================================================================
# size_core.tcl  Core size for the target utilization
# ==========================================================================

source $::env(FLOW_DIR)/lib/setup.tcl
source $flow_dir/lib/floorplan.tcl

read_verilog $build_dir/synth.v
link_design $level

# --------------------------------------------------------------------------
# Areas after the scan swap
# --------------------------------------------------------------------------

set db [ord::get_db]
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive flavour]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# Taps: two end taps a row and one every twice the tap distance, counted
# on the shape that flow/lib/outline.tcl gives
set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {[microns [$tap getWidth]] * [microns [$tap getHeight]]}]
set rows [expr {$core_height / $row_height}]
set taps [expr {$rows * (2 + $core_width / (2.0 * $tap_distance))}]
set used [expr {$cell_area + $macro_area + $taps * $tap_area}]
set floorplan_utilization [expr {$core_utilization - $utilization_growth}]

puts [format "Cells %.1f um2, macros %.1f um2, taps about %.0f" $cell_area $macro_area $taps]
puts [format "Core area %.0f um2 needed at %.1f%%" [expr {$used / $floorplan_utilization}] [expr {100 * $floorplan_utilization}]]
puts [format "Core %.3f x %.3f um, utilization %.2f%% at the floorplan, %.0f%% expected when routed" \
    $core_width $core_height [expr {100 * $used / ($core_width * $core_height)}] [expr {100 * $core_utilization}]]
