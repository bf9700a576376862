# ==========================================================================
# patch.tcl  Netlist edits of a late change on a routed block
# ==========================================================================

# Every net whose pins change is noted, so that its wire can be taken out
# before the incremental route.
set eco_touched     [dict create]
set eco_added       {}
set eco_removed     {}
set eco_registers   {}
set eco_spares_used {}
set eco_renamed     {}

proc eco_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc eco_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc eco_touch {net} {
    if {$net ne "NULL"} {
        dict set ::eco_touched [$net getName] 1
    }
}

proc eco_attach {inst pin net_name} {
    set iterm [eco_pin $inst $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        eco_touch $old
        $iterm disconnect
    }
    if {$net_name ne ""} {
        set net [eco_net $net_name]
        $iterm connect $net
        eco_touch $net
    }
}

proc eco_create {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} {
        error "eco: instance $name could not be made"
    }
    lappend ::eco_added $inst
    return $inst
}

# --------------------------------------------------------------------------
# Patch commands
# --------------------------------------------------------------------------

proc eco_cell {name master pins} {
    set inst [eco_create $name $master]
    foreach {pin net} $pins {
        eco_attach $inst $pin $net
    }
}

proc eco_register {name master pins source_kind source} {
    set inst [eco_create $name $master]
    foreach {pin net} $pins {
        eco_attach $inst $pin $net
    }
    lappend ::eco_registers [list $name $source_kind $source]
}

proc eco_connect {name pin net} {
    eco_attach [eco_instance $name] $pin $net
}

proc eco_input_buffer {name master port net} {
    set block [ord::get_db_block]
    set term [$block findBTerm $port]
    if {$term eq "NULL"} {
        error "eco: no port $port"
    }
    set port_net [$term getNet]
    if {$port_net eq "NULL"} {
        set port_net [eco_net $port]
        $term connect $port_net
    }
    set inst [eco_create $name $master]
    eco_attach $inst A [$port_net getName]
    eco_attach $inst Y $net
}

proc eco_remove {name} {
    set inst [eco_instance $name]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            eco_touch $net
            lappend nets [$net getName]
        }
    }
    lappend ::eco_removed [list $name [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach net_name [lsort -unique $nets] {
        set net [[ord::get_db_block] findNet $net_name]
        if {[$net getITermCount] + [$net getBTermCount] == 0} {
            dict unset ::eco_touched $net_name
            odb::dbNet_destroy $net
        }
    }
}

# A renamed register keeps its place in its scan chain
proc eco_rename {old new} {
    [eco_instance $old] rename $new
    dict for {chain members} $::eco_chains {
        set position [lsearch -exact $members $old]
        if {$position >= 0} {
            dict set ::eco_chains $chain [lreplace $members $position $position $new]
        }
    }
    lappend ::eco_renamed [list $old $new]
}

# --------------------------------------------------------------------------
# Places of new cells
# --------------------------------------------------------------------------

proc eco_is_new {inst} {
    expr {[lsearch -exact $::eco_added $inst] >= 0}
}

# The new cells are placed as a small quadratic problem: each goes to the
# mean place of the cells and ports that it connects to, the fixed ones
# and the other new cells, over some rounds from the mean of their fixed
# neighbours. Nets of many pins are left out, since they say little about
# the place and would pull a cell towards the middle of the block.
proc eco_place_new {movable} {
    if {![llength $movable]} return
    set links [dict create]
    set xs {}
    set ys {}
    foreach inst $movable {
        set fixed {}
        set free {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[$net getITermCount] + [$net getBTermCount] > 16} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[lsearch -exact $movable $neighbour] >= 0} {
                    lappend free $neighbour
                } else {
                    lassign [$neighbour getLocation] x y
                    lappend fixed $x $y
                    lappend xs $x
                    lappend ys $y
                }
            }
            foreach term [$net getBTerms] {
                set box [$term getBBox]
                lappend fixed [$box xMin] [$box yMin]
                lappend xs [$box xMin]
                lappend ys [$box yMin]
            }
        }
        dict set links $inst [list $fixed $free]
    }
    if {![llength $xs]} {
        error "eco: the new cells connect to no placed cell"
    }
    set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set place [dict create]
    foreach inst $movable {
        dict set place $inst $centre
    }
    for {set round 0} {$round < 40} {incr round} {
        set next [dict create]
        dict for {inst link} $links {
            lassign $link fixed free
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach {x y} $fixed {
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            foreach neighbour $free {
                lassign [dict get $place $neighbour] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            dict set next $inst [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : $centre}]
        }
        set place $next
    }
    dict for {inst point} $place {
        lassign $point x y
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
    }
}

# --------------------------------------------------------------------------
# Clock leaves
# --------------------------------------------------------------------------

proc eco_clock_root {source_kind source} {
    set block [ord::get_db_block]
    if {$source_kind eq "port"} {
        set term [$block findBTerm $source]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            error "eco: no clock net on port $source"
        }
        return [$term getNet]
    }
    set net [[eco_pin [eco_instance $source] GCLK] getNet]
    if {$net eq "NULL"} {
        error "eco: clock gate $source drives nothing"
    }
    return $net
}

# Leaf nets of the frozen tree, or the gate's own net where it drives its
# registers without a tree
proc eco_clock_leaves {source_kind source} {
    set root [eco_clock_root $source_kind $source]
    set leaves [register_leaf_nets $root]
    if {![llength $leaves]} {
        set leaves [list $root]
    }
    return $leaves
}

proc eco_distance {inst other} {
    lassign [$inst getLocation] x y
    lassign [$other getLocation] other_x other_y
    expr {abs($x - $other_x) + abs($y - $other_y)}
}

proc eco_nearest_leaf {inst leaves} {
    set best ""
    foreach leaf $leaves {
        set distance [eco_distance $inst [[net_driver $leaf] getInst]]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    return $best
}

# --------------------------------------------------------------------------
# Spare flops
# --------------------------------------------------------------------------

proc eco_tie_driven {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set driver [net_driver $net]
    expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}
}

proc eco_drop_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach tie $ties {
            lappend ::eco_removed [list [$tie getName] [[$tie getMaster] getName]]
            odb::dbInst_destroy $tie
        }
        dict unset ::eco_touched [$net getName]
        odb::dbNet_destroy $net
    }
}

# A spare flop on one of the leaves, with its inputs still tied and within
# reach, takes the place of a new register: it keeps its site and clock
# pin, so neither the placement nor the tree changes.
proc eco_take_spare {inst leaves pattern reach} {
    set best ""
    foreach spare [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$spare getName]] || ![string match SDFH* [[$spare getMaster] getName]]} continue
        if {[[eco_pin $spare CLK] getNet] ni $leaves || ![eco_tie_driven [[eco_pin $spare D] getNet]]} continue
        set distance [eco_distance $inst $spare]
        if {$distance <= [dbu $reach] && ($best eq "" || $distance < $best_distance)} {
            set best $spare
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        return $inst
    }
    foreach pin {D SE SI} {
        set iterm [eco_pin $best $pin]
        set net [$iterm getNet]
        $iterm disconnect
        eco_touch $net
        eco_drop_tie $net
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [eco_pin $best $pin] connect $net
    }
    if {[[$best getMaster] getName] ne [[$inst getMaster] getName]} {
        if {![$best swapMaster [$inst getMaster]]} {
            error "eco: spare [$best getName] cannot take master [[$inst getMaster] getName]"
        }
    }
    set name [$inst getName]
    lappend ::eco_spares_used [list [$best getName] $name]
    set index [lsearch -exact $::eco_added $inst]
    set ::eco_added [lreplace $::eco_added $index $index]
    odb::dbInst_destroy $inst
    $best rename $name
    return $best
}

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

proc eco_read_chains {file} {
    set chains [dict create]
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq ""} continue
        dict lappend chains [lindex $line 0] [lindex $line 1]
    }
    close $channel
    return $chains
}

proc eco_write_chains {chains file} {
    set channel [open $file w]
    dict for {chain members} $chains {
        foreach name $members {
            puts $channel [list $chain $name]
        }
    }
    close $channel
}

# The new flop follows the nearest chain flop on its own leaf, or else on
# another leaf of its clock, and never the last flop of a chain, which
# must stay a register that the reset sets. It takes over the scan input
# of that flop's successor, hold buffer and all.
proc eco_stitch {inst leaves} {
    set clock [[eco_pin $inst CLK] getNet]
    set best ""
    dict for {chain members} $::eco_chains {
        set last [expr {[llength $members] - 1}]
        for {set position 0} {$position < $last} {incr position} {
            set flop [[ord::get_db_block] findInst [lindex $members $position]]
            if {$flop eq "NULL"} {
                error "eco: chain $chain member [lindex $members $position] is missing"
            }
            set flop_clock [[eco_pin $flop CLK] getNet]
            if {$flop_clock ni $leaves} continue
            set rank [list [expr {$flop_clock ne $clock}] [eco_distance $inst $flop]]
            if {$best eq "" || [lindex $rank 0] < [lindex $best_rank 0] ||
                ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
                set best [list $chain $position]
                set best_rank $rank
            }
        }
    }
    if {$best eq ""} {
        error "eco: no chain flop on the clock of [$inst getName]"
    }
    lassign $best chain position
    set members [dict get $::eco_chains $chain]
    set successor [eco_instance [lindex $members [expr {$position + 1}]]]
    set shift [[eco_pin $successor SI] getNet]
    set output [[eco_pin $inst QN] getNet]
    if {$output eq "NULL"} {
        set output [eco_net "scan_[$inst getName]_qn"]
        [eco_pin $inst QN] connect $output
    }
    eco_attach $inst SI [$shift getName]
    eco_attach $successor SI [$output getName]
    dict set ::eco_chains $chain [linsert $members [expr {$position + 1}] [$inst getName]]
    puts [format "ECO: %s joins chain %s after %s" [$inst getName] $chain [lindex $members $position]]
}

# Scan enable from the nearest scan flop, which is on the enable's own
# buffer tree
proc eco_scan_enable {inst} {
    set best ""
    foreach other [scan_flops] {
        if {[eco_is_new $other] || $other eq $inst} continue
        set net [[eco_pin $other SE] getNet]
        if {$net eq "NULL" || [eco_tie_driven $net]} continue
        set distance [eco_distance $inst $other]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no scan enable net found for [$inst getName]"
    }
    eco_attach $inst SE [$best getName]
}

# --------------------------------------------------------------------------
# Registers
# --------------------------------------------------------------------------

# Spare flops are taken first, where they are within reach of the places
# that the new registers were given. The other new cells are then placed
# again around them.
proc eco_hook_registers {spare_pattern spare_reach} {
    eco_place_new $::eco_added
    foreach item $::eco_registers {
        lassign $item name source_kind source
        eco_take_spare [eco_instance $name] [eco_clock_leaves $source_kind $source] $spare_pattern $spare_reach
    }
    eco_place_new $::eco_added
    foreach item $::eco_registers {
        lassign $item name source_kind source
        set inst [eco_instance $name]
        set leaves [eco_clock_leaves $source_kind $source]
        if {[[eco_pin $inst CLK] getNet] eq "NULL"} {
            set leaf [eco_nearest_leaf $inst $leaves]
            eco_attach $inst CLK [$leaf getName]
            puts [format "ECO: %s on leaf %s" $name [$leaf getName]]
        } else {
            puts [format "ECO: %s on spare flop leaf %s" $name [[[eco_pin $inst CLK] getNet] getName]]
        }
        eco_scan_enable $inst
        eco_stitch $inst $leaves
    }
}

# --------------------------------------------------------------------------
# Placement and repair limited to the new cells
# --------------------------------------------------------------------------

proc eco_legalize {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![eco_is_new $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc eco_hold_base {} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        if {![eco_is_new $inst] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    set new_nets [dict create]
    foreach inst $::eco_added {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set new_nets [$iterm getNet] 1
            }
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $new_nets $net] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    return $held
}

proc eco_release {held} {
    foreach object $held {
        $object setDoNotTouch 0
    }
}

# Cells that repair added count as new, and their nets as touched. Repair
# may also have taken out new cells, which are looked up again by name.
proc eco_note_repairs {before added_names} {
    set block [ord::get_db_block]
    set known [dict create]
    foreach name $before {
        dict set known $name 1
    }
    set ::eco_added {}
    foreach name $added_names {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            lappend ::eco_added $inst
        }
    }
    set count 0
    foreach inst [$block getInsts] {
        if {![dict exists $known [$inst getName]]} {
            lappend ::eco_added $inst
            incr count
        }
    }
    foreach inst $::eco_added {
        foreach iterm [$inst getITerms] {
            eco_touch [$iterm getNet]
        }
    }
    puts "ECO: repair added $count cells"
}
