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

# Taps: two end taps a row and one every twice the tap distance
set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {[microns [$tap getWidth]] * [microns [$tap getHeight]]}]
set row_height 0.27
set floorplan_utilization [expr {$core_utilization - $utilization_growth}]
set core_area [expr {($cell_area + $macro_area) / $floorplan_utilization}]
for {set round 0} {$round < 3} {incr round} {
    if {$core_shape eq "aspect"} {
        set height [expr {sqrt($core_area / $core_aspect)}]
        set width  [expr {$core_area / $height}]
    } else {
        set height $core_height
        set width  [expr {$core_area / $height}]
    }
    set rows [expr {$height / $row_height}]
    set taps [expr {$rows * (2 + $width / (2.0 * $tap_distance))}]
    set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $floorplan_utilization}]
}
# Height to eight rows (2.16 um, also a whole number of M4 tracks), then
# the width to the site and M5 track steps (0.432 um)
if {$core_shape eq "aspect"} {
    set height [expr {round($height / 2.16) * 2.16}]
}
set width [expr {ceil($core_area / $height / 0.432) * 0.432}]
set used [expr {$cell_area + $macro_area + $taps * $tap_area}]

puts [format "Cells %.1f um2, macros %.1f um2, taps about %.0f" $cell_area $macro_area $taps]
puts [format "Core %.3f x %.3f um, utilization %.2f%% at the floorplan, %.0f%% expected when routed" \
    $width $height [expr {100 * $used / ($width * $height)}] [expr {100 * $core_utilization}]]
