# ==========================================================================
# clock.tcl  SRAM clock pins on the register tree
# ==========================================================================

proc is_register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    expr {![$master isBlock] && [regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# --------------------------------------------------------------------------
# SRAM clock pins
# --------------------------------------------------------------------------

# The tree builder puts the SRAMs on a tree of their own, balanced apart
# from the registers, so they would be clocked well ahead of the flops that
# feed them. Their clock pins are taken off before the tree and joined to
# the register tree after it.
proc detach_macro_clocks {pins} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "clock: [$inst getName] has no connected pin $pin"
            }
            lappend detached [list [$inst getName] $pin [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
    puts "Clock: [llength $detached] SRAM clock pins detached"
    return $detached
}

# Leaf nets of the ungated tree below a root net: nets driven by a tree
# buffer that clock registers directly
proc register_leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[is_register_clock $iterm]} {
                incr registers
            } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
                set out [lindex [lmap term [[$iterm getInst] getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
                if {$out ne "" && [$out getNet] ne "NULL"} {
                    lappend pending [$out getNet]
                }
            }
        }
        if {$registers > 0 && $net ne $root} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Each SRAM gets a buffer of its own beside the leaf buffer nearest its
# clock pins, driven from the same net, so it is clocked with the registers
# at that leaf. A clock pin is 25 fF, and two SRAMs on one leaf took its
# slew to 97 ps at TT.
proc attach_macro_clocks {detached buffer} {
    set block [ord::get_db_block]
    set roots [lsort -unique [lmap item $detached { lindex $item 2 }]]
    set count 0
    foreach root_name $roots {
        set leaves [register_leaf_nets [$block findNet $root_name]]
        if {![llength $leaves]} {
            error "clock: no register leaf below $root_name"
        }
        set macros {}
        foreach item $detached {
            lassign $item inst_name pin net_name
            if {$net_name eq $root_name} {
                dict lappend macros $inst_name $pin
            }
        }
        dict for {inst_name pins} $macros {
            set inst [$block findInst $inst_name]
            lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found x y
            set best ""
            set best_distance 0
            foreach leaf $leaves {
                lassign [[net_driver $leaf] getAvgXY] found leaf_x leaf_y
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
            set leaf_buffer [[net_driver $best] getInst]
            set parent [[lindex [lmap term [$leaf_buffer getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0] getNet]
            foreach pin $pins {
                [$inst findITerm $pin] connect $parent
            }
            lassign [$leaf_buffer getLocation] buffer_x buffer_y
            insert_buffer -load_pins [lmap pin $pins { string cat $inst_name / $pin }] -buffer_cell $buffer \
                -buffer_name sram_clock_$count -net_name sram_clock_net_$count \
                -location [list [microns $buffer_x] [microns $buffer_y]]
            puts [format "Clock: %s on a buffer beside %s, %.1f um away" $inst_name [$leaf_buffer getName] [microns $best_distance]]
            incr count
        }
    }
}
