# ==========================================================================
# scan.tcl  ptf_top scan swap and chains by clock
# ==========================================================================

# --------------------------------------------------------------------------
# Swap
# --------------------------------------------------------------------------

# As the partition swap, but the reset synchronizer flops, which have no
# scan twin, are left in place and off the chains.
proc top_scan_swap {keep_pattern} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [port_net scan_en]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match $keep_pattern $name]} {
            incr kept
            continue
        }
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

    set plain {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^(DFF|DHL|DLL)} $name] && ![string match $keep_pattern $name]} {
            lappend plain [$inst getName]
        }
    }
    if {[llength $plain]} {
        error "scan: [llength $plain] registers have no scan twin, first [lindex $plain 0]"
    }
    if {$kept != 4} {
        error "scan: expected the 4 reset synchronizer flops, found $kept"
    }
    puts "Scan: $swapped flops swapped, $kept synchronizer flops kept"
}

# --------------------------------------------------------------------------
# Clock of a register
# --------------------------------------------------------------------------

# Follows the clock pin back through clock gates and buffers to the port.
proc clock_port_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} break
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
            set input [$cell findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    error "scan: no clock port found for [$inst getName]"
}

# --------------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------------

# One chain for each clock. The flops are ordered in a serpentine of
# horizontal bands and joined QN to SI.
proc top_scan_stitch {chains band avoid_last chain_file} {
    set block [ord::get_db_block]
    set band_dbu [dbu $band]
    set members [dict create]
    foreach inst [scan_flops] {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band_dbu}]
        set key [expr {$row % 2 ? -$x : $x}]
        dict lappend members [clock_port_of $inst] [list $row $key [$inst getName] $inst]
    }

    set channel [open $chain_file w]
    foreach {index clock} $chains {
        if {![dict exists $members $clock]} {
            error "scan: no flops on $clock for chain $index"
        }
        set order [lmap item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 [dict get $members $clock]]]] {
            lindex $item 3
        }]
        dict unset members $clock

        # The chain ends on the flop nearest its end that has a synchronous
        # reset and is no synchronizer's first stage. Its QN drives scan_out
        # in func mode too, and a data register there left the port unknown
        # after reset until the first hit (xcheck of run final-2).
        set end [expr {[llength $order] - 1}]
        while {$end > 0 && ([string match $avoid_last [[lindex $order $end] getName]] ||
                            ![string match {*$_SDFF*} [[lindex $order $end] getName]])} {
            incr end -1
        }
        if {![string match {*$_SDFF*} [[lindex $order $end] getName]]} {
            error "scan: no flop with a synchronous reset on $clock for the end of chain $index"
        }
        if {$end != [llength $order] - 1} {
            set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
        }

        set previous [port_net scan_in\[$index\]]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_[$inst getName]_qn"]
                [$inst findITerm QN] connect $previous
            }
            puts $channel [list $index [$inst getName]]
        }

        set term [$block findBTerm scan_out\[$index\]]
        set old [$term getNet]
        $term disconnect
        $term connect $previous
        if {$old ne "NULL"} {
            remove_tie_if_idle $old
        }
        puts "Scan: chain $index ($clock) has [llength $order] flops, ends on [[lindex $order end] getName]"
    }
    close $channel

    if {[dict size $members]} {
        error "scan: flops on clocks without a chain: [dict keys $members]"
    }
}
