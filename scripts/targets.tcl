# ==========================================================================
# targets.tcl  Floorplan, threshold and pin targets of one level
# ==========================================================================

set level      $::env(LEVEL)
set build_root $::env(BUILD_ROOT)
set flow_dir   $::env(FLOW_DIR)
set check_name "targets $level"
set stage      [expr {[info exists ::env(STAGE_$level)] ? $::env(STAGE_$level) : "final"}]

set slvt_limit_pct    32.0
set utilization_slack 1.5
set aspect_tolerance  0.01

proc stop_check {text} {
    puts "$::check_name  $text  FAIL"
    exit 1
}

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "fault: $text"
}

# The level's own settings, read in a child interpreter that ignores the
# view reads of the top's setup
proc level_settings {level} {
    global flow_dir build_root
    set child [interp create]
    $child eval {
        proc read_lef {args} {}
        proc read_liberty {args} {}
    }
    $child eval [list set build_dir $build_root/$level]
    $child eval [list source $flow_dir/$level/setup.tcl]
    set settings {}
    foreach name {pin_sides core_utilization bank_instances merge_instance die_aspect channel_limit} {
        if {[$child eval [list info exists $name]]} {
            dict set settings $name [$child eval [list set $name]]
        }
    }
    interp delete $child
    return $settings
}

set settings [level_settings $level]
set database $build_root/$level/$stage.odb
if {![file exists $database]} {
    stop_check "missing $database"
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set figures {}

# --------------------------------------------------------------------------
# Cells and SLVT share
# --------------------------------------------------------------------------

# Fillers and decaps are left out of every count, and taps count only in
# the utilization.
set cells 0
set slvt 0
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[string match *SPACER* $type] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock] || $type eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
if {$cells == 0} {
    stop_check "no standard cells in $database"
}
set slvt_pct [expr {100.0 * $slvt / $cells}]
lappend figures [format "SLVT %.1f%% of %d cells" $slvt_pct $cells]
if {$slvt_pct > $slvt_limit_pct} {
    fault [format "SLVT share %.1f%% above %.0f%%" $slvt_pct $slvt_limit_pct]
}

# --------------------------------------------------------------------------
# Utilization
# --------------------------------------------------------------------------

# Repair and the clock tree add cells after the floorplan, so the final
# figure may lie up to 1.5 points above the target, as in the flow check.
if {[dict exists $settings core_utilization]} {
    set core [$block getCoreArea]
    set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
    set target [expr {100.0 * [dict get $settings core_utilization]}]
    lappend figures [format "utilization %.2f%% (target %.0f%%)" $utilization $target]
    if {$utilization > $target + $utilization_slack} {
        fault [format "utilization %.2f%% is more than %.1f points above %.0f%%" $utilization $utilization_slack $target]
    }
}

# --------------------------------------------------------------------------
# Pin sides
# --------------------------------------------------------------------------

set die [$block getDieArea]
set ports 0
set misplaced 0
set first_misplaced ""
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    incr ports
    set name [$term getName]
    set expected ""
    foreach {pattern side} [dict get $settings pin_sides] {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    set box [$term getBBox]
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        set actual unplaced
    } elseif {[$box xMin] == [$die xMin]} {
        set actual west
    } elseif {[$box xMax] == [$die xMax]} {
        set actual east
    } elseif {[$box yMin] == [$die yMin]} {
        set actual south
    } elseif {[$box yMax] == [$die yMax]} {
        set actual north
    } else {
        set actual inside
    }
    if {$actual ne $expected && [incr misplaced] == 1} {
        set first_misplaced "$name $actual, expected [expr {$expected eq {} ? {no side listed} : $expected}]"
    }
}
lappend figures "$ports ports, $misplaced off their sides"
if {$misplaced} {
    fault "$misplaced ports off their sides, first $first_misplaced"
}

# --------------------------------------------------------------------------
# Top outline, channels and partition orientations
# --------------------------------------------------------------------------

if {$level eq "ptf_top"} {
    set aspect [expr {double([$die dx]) / [$die dy]}]
    set planned [dict get $settings die_aspect]
    lappend figures [format "outline %.3f x %.3f um, %.3f:1" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $aspect]
    if {abs($aspect - $planned) > $aspect_tolerance} {
        fault [format "outline ratio %.3f, planned %.1f" $aspect $planned]
    }

    set planned_orientations [concat [dict get $settings bank_instances] [list [dict get $settings merge_instance] R0]]
    set boxes {}
    foreach {name orientation} $planned_orientations {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            stop_check "partition $name not found"
        }
        if {[$inst getOrient] ne $orientation} {
            fault "$name is [$inst getOrient], planned $orientation"
        }
        set box [$inst getBBox]
        dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend figures "partitions R0 MY MX R180 R0 checked"

    # A channel is the gap between two partitions that face each other with
    # no third partition between them.
    set widest 0.0
    set channels 0
    foreach first [dict keys $boxes] {
        foreach second [dict keys $boxes] {
            if {[string compare $first $second] >= 0} continue
            lassign [dict get $boxes $first] ax1 ay1 ax2 ay2
            lassign [dict get $boxes $second] bx1 by1 bx2 by2
            if {$ay1 < $by2 && $by1 < $ay2} {
                set gap [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
                set low [expr {min($ax2, $bx2)}]
                set high [expr {max($ax1, $bx1)}]
                set span [list $low [expr {max($ay1, $by1)}] $high [expr {min($ay2, $by2)}]]
            } elseif {$ax1 < $bx2 && $bx1 < $ax2} {
                set gap [expr {max($by1 - $ay2, $ay1 - $by2)}]
                set low [expr {min($ay2, $by2)}]
                set high [expr {max($ay1, $by1)}]
                set span [list [expr {max($ax1, $bx1)}] $low [expr {min($ax2, $bx2)}] $high]
            } else {
                continue
            }
            if {$gap <= 0} {
                fault "$first and $second overlap"
                continue
            }
            lassign $span sx1 sy1 sx2 sy2
            set blocked 0
            dict for {other box} $boxes {
                if {$other in [list $first $second]} continue
                lassign $box ox1 oy1 ox2 oy2
                if {$ox1 < $sx2 && $sx1 < $ox2 && $oy1 < $sy2 && $sy1 < $oy2} {
                    set blocked 1
                }
            }
            if {$blocked} continue
            incr channels
            set width [expr {double($gap) / $dbu}]
            set widest [expr {max($widest, $width)}]
            if {$width > [dict get $settings channel_limit]} {
                fault [format "channel between %s and %s is %.3f um" $first $second $width]
            }
        }
    }
    lappend figures [format "%d channels, widest %.3f um" $channels $widest]
    # Two between the bank columns and rows each, and two to the merge
    if {$channels != 6} {
        fault "$channels channels found between the partitions, expected 6"
    }
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

set summary "$check_name  [join $figures {, }]"
if {[llength $faults]} {
    puts "$summary, [join $faults {; }]  FAIL"
    exit 1
}
puts "$summary  PASS"
