# ==========================================================================
# check_flow.tcl  Constraint, macro, supply and scan checks of a stage
# ==========================================================================

source $::env(FLOW_DIR)/lib/setup.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/measure.tcl

set stage    $::env(CHECK_STAGE)
set failures 0

proc fail {text} {
    global failures
    incr failures
    puts "FAIL  $text"
}

proc pass {text} {
    puts "PASS  $text"
}

read_db $build_dir/$stage.odb
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# Every object query of the SDC must match something. The queries are
# wrapped while the file is read, and each empty answer is kept.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename $query ::check_original_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::check_original_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_sdc $sdc_file
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename $query {}
    rename ::check_original_$query $query
}
if {[llength $unmatched]} {
    fail "[llength $unmatched] constraint queries match nothing, first: [lindex $unmatched 0]"
} else {
    pass "every constraint query matches"
}

source $platform_dir/setRC.tcl
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set text [string trim [sta::redirect_string_end]]
if {$text ne ""} {
    fail "unconstrained endpoints: [lindex [split $text \n] 0]"
} else {
    pass "no unconstrained endpoint"
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [macros_of $sram_master] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni $sram_orientations} {
        fail "macro $name is [$inst getOrient], not one of $sram_orientations"
    }
    foreach other $boxes {
        lassign $other other_name x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            fail "macro $name overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

    # keep-out: no row within the halo
    set halo_x [dbu $sram_halo_x]
    set halo_y [dbu $sram_halo_y]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$row_box xMax]
            && [$row_box yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$row_box yMax]} {
            fail "row [$row getName] enters the halo of $name"
            break
        }
    }
}
if {[llength $boxes] == 0} {
    fail "no $sram_master macro found"
} else {
    pass "[llength $boxes] macros checked for place, grid, orientation, overlap and halo"
}

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
            if {[incr open_supplies] == 1} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
        incr open_supplies
        fail "supply net $name has no grid"
    }
}
if {$open_supplies == 0} {
    pass "every supply pin is on VDD or VSS, and both have a grid"
}

# --------------------------------------------------------------------------
# Floorplan targets
# --------------------------------------------------------------------------

set figures {}
set channel [open $build_dir/reports/2_floorplan.figures]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} {
        dict set figures {*}$line
    }
}
close $channel
# The floorplan is held to the routed target less the growth that the clock
# tree and repair add later.
set floorplan_target [expr {100 * ($core_utilization - $utilization_growth)}]
if {![dict exists $figures utilization_pct]} {
    fail "the floorplan figures hold no utilization"
} elseif {abs([dict get $figures utilization_pct] - $floorplan_target) > 1.5} {
    fail [format "floorplan utilization %s%% is not within 1.5 points of %.1f%% (%.0f%% less %.1f for growth)" \
        [dict get $figures utilization_pct] $floorplan_target [expr {100 * $core_utilization}] [expr {100 * $utilization_growth}]]
} else {
    pass [format "floorplan utilization %s%% against %.1f%% (%.0f%% less %.1f for growth)" \
        [dict get $figures utilization_pct] $floorplan_target [expr {100 * $core_utilization}] [expr {100 * $utilization_growth}]]
}

set die [$block getDieArea]
set misplaced 0
set ports 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    incr ports
    set name [$term getName]
    set side ""
    foreach {pattern edge} $pin_sides {
        if {[string match $pattern $name]} {
            set side $edge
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
    if {$side eq "" || $actual ne $side} {
        if {[incr misplaced] <= 3} {
            fail "port $name is on the $actual side, expected [expr {$side eq {} ? {none listed} : $side}]"
        }
    }
}
if {$misplaced == 0} {
    pass "$ports ports on their sides"
}

set layer_limit [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [$wire getTechLayer]
            if {[$layer getRoutingLevel] > $layer_limit} {
                incr high
            }
        }
    }
}
if {$high} {
    fail "$high supply shapes above $top_layer"
} else {
    pass "no supply shape above $top_layer"
}

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# The register behind a net, through the buffers and inverters that
# repair may have put on it
proc register_behind {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

if {[file exists $build_dir/scan_chains.txt]} {
    set chain_of {}
    set last {}
    set channel [open $build_dir/scan_chains.txt]
    foreach line [split [read $channel] \n] {
        if {$line eq ""} continue
        lassign $line chain name
        dict set chain_of $name $chain
        dict set last $chain $name
    }
    close $channel
    set flops 0
    set loose 0
    set spares 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        # Spare flops wait, inputs tied, for a change after the release.
        if {[string match spare_* [$inst getName]]} {
            incr spares
            continue
        }
        incr flops
        if {![dict exists $chain_of [$inst getName]] || [[$inst findITerm SI] getNet] eq "NULL"} {
            incr loose
        }
    }
    if {[dict size $last] != $scan_chains} {
        fail "[dict size $last] scan chains, expected $scan_chains"
    }
    if {$loose} {
        fail "$loose scan flops are in no chain"
    }
    dict for {chain name} $last {
        set inst [$block findInst $name]
        set term [$block findBTerm scan_out\[$chain\]]
        if {$inst eq "NULL" || [register_behind [$term getNet]] ne $inst} {
            fail "chain $chain does not end on scan_out\[$chain\]"
        }
        if {[string match $sync_first_stage $name]} {
            fail "chain $chain ends on the synchronizer stage $name"
        }
    }
    if {!$loose && [dict size $last] == $scan_chains} {
        pass "$flops scan flops in $scan_chains chains, $spares spare flops outside them"
    }
} elseif {$stage ne "2_floorplan" && $stage ne "3_pdn"} {
    fail "no scan chain list after $stage"
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

if {$failures} {
    puts "check_flow: $failures failed"
    exit 1
}
puts "check_flow: all passed"
