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
# Stitch
# --------------------------------------------------------------------------

# Orders the flops in a serpentine of horizontal bands, cuts the order into
# equal chains and joins QN to SI along each. SDFH has only QN, so the shift
# data is inverted at every stage.
proc scan_stitch {chain_count band avoid_last chain_file} {
    set block [ord::get_db_block]
    set band_dbu [dbu $band]
    set placed {}
    foreach inst [scan_flops] {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band_dbu}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend placed [list $row $key [$inst getName] $inst]
    }
    set order [lmap item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $placed]]] { lindex $item 3 }]

    set total [llength $order]
    set channel [open $chain_file w]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last  [expr {($chain + 1) * $total / $chain_count - 1}]
        set members [lrange $order $first $last]

        # a chain must not end on a synchronizer's first stage
        set end [expr {[llength $members] - 1}]
        while {$end > 0 && [string match $avoid_last [[lindex $members $end] getName]]} {
            incr end -1
        }
        if {$end != [llength $members] - 1} {
            set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]
        }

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
