# ==========================================================================
# spares.tcl  Spare cells beside the logic of the late changes
# ==========================================================================

# Spare set of one site, by master and count. The kit has no two-input
# multiplexer, so AO22 and AOI22 stand in for it.
set spare_cells {
    NAND2x1_ASAP7_75t_R   4
    NOR2x1_ASAP7_75t_R    4
    INVx2_ASAP7_75t_R     4
    BUFx2_ASAP7_75t_R     2
    AO22x1_ASAP7_75t_R    2
    AOI22x1_ASAP7_75t_R   2
    SDFHx1_ASAP7_75t_R    2
}

# Places one spare set around the centre of the placed cells whose names
# match any of the patterns. Each spare has a tie cell of its own, so a
# metal change that takes the spare cuts no other spare's input. Gates are
# kept from repair. The flops stay free, because the clock tree builder
# refuses a protected sink, and take the clock from the given port.
proc place_spares {site patterns clock_port} {
    global spare_cells tie_low
    set db    [ord::get_db]
    set block [ord::get_db_block]

    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lassign [$inst getLocation] x y
                lappend xs $x
                lappend ys $y
                break
            }
        }
    }
    if {![llength $xs]} {
        error "spares: no cell matches $patterns"
    }
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

    set clock_term [$block findBTerm $clock_port]
    if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
        error "spares: no clock net on port $clock_port"
    }
    set clock_net [$clock_term getNet]
    lassign $tie_low tie_master tie_pin

    # Five columns of 2 um, rows two cell rows apart; legalization follows
    set index 0
    foreach {master_name count} $spare_cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        for {set copy 0} {$copy < $count} {incr copy} {
            set x [expr {$centre_x + [dbu [expr {2.0 * ($index % 5 - 2)}]]}]
            set y [expr {$centre_y + [dbu [expr {0.54 * ($index / 5 - 2)}]]}]
            set spare [odb::dbInst_create $block $master spare_${site}_$index]
            set tie   [odb::dbInst_create $block [$db findMaster $tie_master] spare_${site}_tie_$index]
            set low   [odb::dbNet_create $block spare_${site}_low_$index]
            [$tie findITerm $tie_pin] connect $low
            foreach iterm [$spare getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $low
                }
            }
            $spare setLocation $x $y
            $spare setPlacementStatus PLACED
            $tie setLocation [expr {$x + [dbu 1.0]}] $y
            $tie setPlacementStatus PLACED
            if {![string match SDF* $master_name]} {
                $spare setDoNotTouch 1
                $tie setDoNotTouch 1
                $low setDoNotTouch 1
            }
            incr index
        }
    }
    puts [format "Spares: %d cells and %d ties at %s, near %.1f %.1f um" $index $index $site \
        [microns $centre_x] [microns $centre_y]]
    return $index
}
