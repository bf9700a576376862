# ==========================================================================
# scan.tcl  Scan flop swap and chain stitching
# ==========================================================================

proc port_net {name} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        error "scan: port $name not found"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

# --------------------------------------------------------------------------
# Swap
# --------------------------------------------------------------------------

# scan_replace crashes on ASAP7, so each DFFHQN is replaced by the SDFH of
# the same drive and flavour. The masters differ in pins, which a master
# swap refuses, so a new instance takes over D, CLK, QN and the name.
proc scan_swap {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [port_net scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive flavour]} continue
        set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] scan_swap_$swapped]
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$twin findITerm $pin] connect $net
            }
        }
        [$twin findITerm SE] connect $enable
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst
        $twin rename $inst_name
        incr swapped
    }
    set plain 0
    foreach inst [$block getInsts] {
        if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
            incr plain
        }
    }
    if {$plain} {
        error "scan: $plain registers have no scan twin"
    }
    puts "Scan: $swapped flops swapped"
    return $swapped
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# --------------------------------------------------------------------------
# Registers known after reset
# --------------------------------------------------------------------------

# Three-valued function of each output pin, as a list of product terms of
# {net inverted} literals, from the liberty function
proc cell_terms {inst mterm} {
    global scan_functions
    set master [[$inst getMaster] getName]
    set key $master/[$mterm getName]
    if {![info exists scan_functions($key)]} {
        set port [get_lib_pins -quiet */$key]
        set scan_functions($key) [expr {[llength $port] ? [string map {" " ""} [get_property [lindex $port 0] function]] : ""}]
    }
    set function $scan_functions($key)
    if {$function eq "" || ![regexp {^[!A-Za-z0-9_()*+]+$} $function]} {
        return ""
    }
    set terms {}
    foreach product [split $function +] {
        set literals {}
        foreach literal [split [string trim $product ()] *] {
            set inverted [string match !* $literal]
            set pin [string trimleft $literal !]
            if {$pin eq "1" || $pin eq "0"} {
                lappend literals [list $pin $inverted]
                continue
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                return ""
            }
            lappend literals [list [$iterm getNet] $inverted]
        }
        lappend terms $literals
    }
    return $terms
}

# Values are 0, 1, k (known, either value) and x
proc value_of {net inverted} {
    global scan_value
    if {$net eq "1" || $net eq "0"} {
        set value $net
    } elseif {$net eq "NULL" || ![info exists scan_value($net)]} {
        return x
    } else {
        set value $scan_value($net)
    }
    expr {$value in {k x} ? $value : ($value ^ $inverted)}
}

proc and_of {values} {
    if {"0" in $values} { return 0 }
    if {"x" in $values} { return x }
    if {"k" in $values} { return k }
    return 1
}

proc or_of {values} {
    if {"1" in $values} { return 1 }
    if {"x" in $values} { return x }
    if {"k" in $values} { return k }
    return 0
}

# Clock gates between a register clock net and the clock port, or x where
# the net reaches the port through anything but buffers, inverters and
# clock gates
proc clock_gates {net root} {
    set gates {}
    while {$net ne $root} {
        if {$net eq "NULL"} {
            return x
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            return x
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            lappend gates $driver
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return x
        }
    }
    return $gates
}

# A cycle simulation from an unknown start, with rst_n low for the reset
# cycles and high after, test_mode and scan_en low and every other input
# known but of either value. Macro outputs stay unknown. Returns the
# registers that the reset sets and that stay known until the known set
# settles.
proc reset_known_flops {reset_cycles release_cycles} {
    global scan_value
    array unset scan_value
    set block [ord::get_db_block]
    set root [port_net clk]

    set flops {}
    set gating [dict create]
    set cells {}
    set drivers [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match SDFH* [$master getName]]} {
            set net [[$inst findITerm CLK] getNet]
            if {![dict exists $gating $net]} {
                dict set gating $net [clock_gates $net $root]
            }
            if {[dict get $gating $net] ne "x"} {
                lappend flops $inst [dict get $gating $net]
            }
            continue
        }
        if {[$master isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set terms [cell_terms $inst [$iterm getMTerm]]
            if {$terms eq ""} continue
            set cell [list [$iterm getNet] $terms]
            dict set drivers [$iterm getNet] [llength $cells]
            lappend cells $cell
        }
    }
    set gates [lsort -unique [concat {*}[dict values $gating]]]
    set gates [lsearch -all -inline -not -exact $gates x]

    # Cells in topological order
    set fanout [dict create]
    set waiting {}
    set index 0
    foreach cell $cells {
        set count 0
        foreach product [lindex $cell 1] {
            foreach literal $product {
                set net [lindex $literal 0]
                if {[dict exists $drivers $net]} {
                    dict lappend fanout $net $index
                    incr count
                }
            }
        }
        lappend waiting $count
        incr index
    }
    set ready {}
    for {set index 0} {$index < [llength $cells]} {incr index} {
        if {[lindex $waiting $index] == 0} { lappend ready $index }
    }
    set order {}
    while {[llength $ready]} {
        set next {}
        foreach index $ready {
            lappend order [lindex $cells $index]
            set net [lindex $cells $index 0]
            if {![dict exists $fanout $net]} continue
            foreach load [dict get $fanout $net] {
                lset waiting $load [expr {[lindex $waiting $load] - 1}]
                if {[lindex $waiting $load] == 0} { lappend next $load }
            }
        }
        set ready $next
    }
    if {[llength $order] != [llength $cells]} {
        puts "Scan: [expr {[llength $cells] - [llength $order]}] cells in loops stay unknown"
    }

    set reset   [port_net rst_n]
    set quiet   [list [port_net scan_en] [port_net test_mode]]
    set inputs  {}
    foreach term [$block getBTerms] {
        if {[$term getIoType] eq "INPUT" && [$term getNet] ne "NULL" && [$term getSigType] eq "SIGNAL"} {
            lappend inputs [$term getNet]
        }
    }
    set state   [dict create]
    set known   {}
    set stable  0
    set cycle   0
    while {$cycle < $reset_cycles + $release_cycles} {
        array unset scan_value
        foreach net $inputs { set scan_value($net) k }
        set scan_value($reset) [expr {$cycle >= $reset_cycles}]
        foreach net $quiet { set scan_value($net) 0 }
        foreach {inst path} $flops {
            set net [[$inst findITerm QN] getNet]
            if {$net ne "NULL" && [dict exists $state $inst]} {
                set value [dict get $state $inst]
                set scan_value($net) [expr {$value in {k x} ? $value : !$value}]
            }
        }
        foreach cell $order {
            set terms {}
            foreach product [lindex $cell 1] {
                lappend terms [and_of [lmap literal $product { value_of {*}$literal }]]
            }
            set scan_value([lindex $cell 0]) [or_of $terms]
        }
        set enabled [dict create]
        foreach gate $gates {
            dict set enabled $gate [or_of [list [value_of [[$gate findITerm ENA] getNet] 0] [value_of [[$gate findITerm SE] getNet] 0]]]
        }
        set now {}
        foreach {inst path} $flops {
            set clocked [and_of [lmap gate $path { dict get $enabled $gate }]]
            set next [value_of [[$inst findITerm D] getNet] 0]
            set old [expr {[dict exists $state $inst] ? [dict get $state $inst] : "x"}]
            if {$clocked eq "0"} {
                set next $old
            } elseif {$clocked ne "1" && $next ne $old} {
                set next [expr {$clocked eq "k" && "x" ni [list $next $old] ? "k" : "x"}]
            }
            dict set state $inst $next
            if {$next ne "x"} { lappend now $inst }
        }
        incr cycle

        # Known at the end of reset, then narrowed to those never lost
        if {$cycle == $reset_cycles} {
            set known $now
        } elseif {$cycle > $reset_cycles} {
            set kept [lmap inst $known { expr {[dict get $state $inst] ne "x" ? $inst : [continue]} }]
            set stable [expr {[llength $kept] == [llength $known] ? $stable + 1 : 0}]
            set known $kept
            if {$stable >= 4} break
        }
    }
    if {$stable < 4} {
        error "scan: the known registers did not settle in $release_cycles cycles after reset"
    }
    puts "Scan: [llength $known] registers known after reset, settled [expr {$cycle - $reset_cycles}] cycles after release"
    return $known
}

# --------------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------------

# Position along a Hilbert curve over a square grid of 2^order cells a side
proc hilbert_index {order x y} {
    set side [expr {1 << $order}]
    set index 0
    for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
        set right [expr {($x & $step) > 0}]
        set upper [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $right) ^ $upper)}]
        if {!$upper} {
            if {$right} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# Orders the flops by clock net, each net's flops along a Hilbert curve
# over the core, cuts the order into equal chains and joins QN to SI along
# each. The tree builder gives every gated clock net leaves of its own and
# clusters them by location. Every shift path that crossed to another leaf
# took a hold buffer, so consecutive flops are kept on one clock net and
# as close as the curve allows. SDFH has only QN, so the shift data is
# inverted at every stage. Each chain ends on a register that the
# core reset sets and that stays known after release, because scan_out is
# tied low in the RTL and must not show unknown data in functional mode.
proc scan_stitch {chain_count step avoid_last chain_file} {
    global scan_reset_cycles scan_release_cycles
    set block [ord::get_db_block]
    set step_dbu [dbu $step]
    lassign [lmap value [core_box] { dbu $value }] core_west core_south core_east core_north
    set cells [expr {max($core_east - $core_west, $core_north - $core_south) / double($step_dbu)}]
    set order_bits [expr {max(1, int(ceil(log($cells) / log(2))))}]
    set domains [dict create]
    set curve [dict create]
    foreach inst [scan_flops] {
        lassign [$inst getLocation] x y
        set column [expr {($x - $core_west) / $step_dbu}]
        set row    [expr {($y - $core_south) / $step_dbu}]
        set clock [[[$inst findITerm CLK] getNet] getName]
        set place [hilbert_index $order_bits $column $row]
        dict set curve $inst $place
        dict lappend domains $clock [list $place [$inst getName] $inst]
    }

    # Clock nets in the order of their mean place on the curve
    set ranked {}
    dict for {clock members} $domains {
        set sum 0.0
        foreach item $members { set sum [expr {$sum + [lindex $item 0]}] }
        lappend ranked [list [expr {$sum / [llength $members]}] $clock]
    }
    set order {}
    foreach item [lsort -real -index 0 [lsort -index 1 $ranked]] {
        set members [dict get $domains [lindex $item 1]]
        lappend order {*}[lmap member [lsort -integer -index 0 [lsort -index 1 $members]] { lindex $member 2 }]
    }
    puts "Scan: [llength $order] flops on [dict size $domains] clock nets"

    set candidates {}
    foreach inst [reset_known_flops $scan_reset_cycles $scan_release_cycles] {
        if {![string match $avoid_last [$inst getName]]} {
            lappend candidates $inst
        }
    }

    # End registers, each the candidate nearest on the curve to where its
    # chain would end, taken out of the order before it is cut
    set total [llength $order]
    set ends {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set natural [dict get $curve [lindex $order [expr {($chain + 1) * $total / $chain_count - 1}]]]
        set best ""
        foreach inst $candidates {
            if {$inst in $ends} continue
            set distance [expr {abs([dict get $curve $inst] - $natural)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "scan: no register that the core reset sets is left to end chain $chain"
        }
        lappend ends $best
    }
    set order [lmap inst $order { expr {$inst in $ends ? [continue] : $inst} }]

    set total [llength $order]
    set channel [open $chain_file w]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last  [expr {($chain + 1) * $total / $chain_count - 1}]
        set members [concat [lrange $order $first $last] [list [lindex $ends $chain]]]

        set previous [port_net scan_in\[$chain\]]
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_[$inst getName]_qn"]
                [$inst findITerm QN] connect $previous
            }
            puts $channel [list $chain [$inst getName]]
        }

        # scan_out is tied low in the RTL; its tie cell is dropped
        set term [$block findBTerm scan_out\[$chain\]]
        set old [$term getNet]
        $term disconnect
        $term connect $previous
        if {$old ne "NULL"} {
            remove_tie_if_idle $old
        }
        puts "Scan: chain $chain has [llength $members] flops, ends on [[lindex $members end] getName]"
    }
    close $channel
}

proc remove_tie_if_idle {net} {
    if {[llength [$net getBTerms]] > 0} return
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
        foreach inst $ties {
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
    }
}
