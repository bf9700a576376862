# ==========================================================================
# measure.tcl  Utilization and cell counts from the database
# ==========================================================================

# Standard cells, taps and macros over the core area
proc core_utilization {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    expr {$used / $core_area}
}

proc cell_summary {} {
    set block [ord::get_db_block]
    set counts [dict create cells 0 flops 0 taps 0 macros 0 slvt 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            dict incr counts macros
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            dict incr counts taps
        } else {
            dict incr counts cells
            if {[string match *_SL $name]} { dict incr counts slvt }
            if {[regexp {^(SDF|DFF)} $name]} { dict incr counts flops }
        }
    }
    return $counts
}

proc report_floorplan_figures {file} {
    set counts [cell_summary]
    set channel [open $file w]
    puts $channel [format "utilization_pct %.2f" [expr {100.0 * [core_utilization]}]]
    puts $channel [format "cell_area_um2 %.1f" [cell_area]]
    dict for {name value} $counts {
        puts $channel "$name $value"
    }
    close $channel
}

# Standard cell area without taps and macros
proc cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}
