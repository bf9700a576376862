# ==========================================================================
# clock.tcl  ptf_top clock tree and repair settings
# ==========================================================================

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------

set clock_root_buffer      BUFx16f_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size     24
set clock_cluster_diameter 30
set clock_wire_layer       M5
set clock_routing_layers   M4-M7

# Clock pins of the partitions, whose views carry their insertion delay
set partition_clock_pins {
    u_bank_nw/clk  ptf_bank
    u_bank_ne/clk  ptf_bank
    u_bank_sw/clk  ptf_bank
    u_bank_se/clk  ptf_bank
    u_merge/clk    ptf_merge
}

# Partition clocks are delayed in steps of this buffer (about 26 ps at
# SS), until the mean arrival at their registers lies within half a step
# of the top's.
set balance_buffer         BUFx4_ASAP7_75t_L
set balance_tolerance      15
set balance_steps          8

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

set setup_margin           10
set hold_margin            10

# --------------------------------------------------------------------------
# Balance against the partitions
# --------------------------------------------------------------------------

# Mean register insertion of a partition behind its clock pin, late at SS
# and early at FF, as written beside its views
proc partition_insertion {level} {
    global build_dir
    set view_dir [file join [file dirname $build_dir] $level views]
    set insertion {}
    foreach {corner key} {SS late_mean_ps FF early_mean_ps} {
        set channel [open $view_dir/${level}_$corner.clock]
        set figures [dict create {*}[read $channel]]
        close $channel
        lappend insertion [dict get $figures $key]
    }
    return $insertion
}

proc average {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Mean arrival at the top's own clk registers, late at SS and early at FF
proc top_register_arrival {} {
    set late {}
    set early {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        lappend late  [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    list [average $late] [average $early]
}

# Offset of each partition's mean register arrival from the top's, SS and FF
proc partition_offsets {} {
    global partition_clock_pins
    lassign [top_register_arrival] top_late top_early
    set offsets {}
    foreach {name level} $partition_clock_pins {
        lassign [partition_insertion $level] inside_late inside_early
        set pin [get_pins $name]
        dict set offsets $name [list \
            [expr {[get_property $pin arrival_max_rise] + $inside_late - $top_late}] \
            [expr {[get_property $pin arrival_min_rise] + $inside_early - $top_early}]]
    }
    return $offsets
}

# The tree builder balances the partitions' latest registers, not their
# mean, and its estimate moves once the trunks are routed. Each partition
# that is early at SS gets one more buffer before its clock pin, beside
# the pin, until it lies within the tolerance. A late one is an error,
# because the top's registers would have to move instead.
proc balance_partition_clocks {estimate} {
    global balance_buffer balance_tolerance balance_steps
    set block [ord::get_db_block]
    set added 0
    for {set step 0} {$step < $balance_steps} {incr step} {
        estimate_parasitics {*}$estimate
        set early_pins {}
        dict for {name offset} [partition_offsets] {
            lassign $offset late early
            puts [format "Balance: %-14s %+6.1f ps SS, %+6.1f ps FF" $name $late $early]
            if {$late > 3 * $balance_tolerance} {
                error "balance: $name is [format %.1f $late] ps late at SS, beyond the reach of delay buffers"
            }
            if {$late < -$balance_tolerance} {
                lappend early_pins $name
            }
        }
        if {![llength $early_pins]} break
        foreach name $early_pins {
            set iterm [$block findITerm $name]
            lassign [$iterm getAvgXY] found x y
            insert_buffer -load_pins [list $name] -buffer_cell $balance_buffer \
                -buffer_name clock_balance_$added -net_name clock_balance_net_$added \
                -location [list [microns $x] [microns $y]]
            incr added
        }
        detailed_placement
    }
    puts "Balance: $added delay buffers before the partition clock pins"
}

# --------------------------------------------------------------------------
# Arrivals at the partitions
# --------------------------------------------------------------------------

proc report_partition_clocks {name} {
    global build_dir
    set channel [open $build_dir/reports/$name.clocks w]
    lassign [top_register_arrival] top_late top_early
    puts $channel [format "%-14s  SS %6.1f ps  FF %6.1f ps" "top registers" $top_late $top_early]
    dict for {pin offset} [partition_offsets] {
        puts $channel [format "%-14s  SS %+6.1f ps  FF %+6.1f ps" $pin {*}$offset]
    }
    close $channel
    puts [string trimright [read [set channel [open $build_dir/reports/$name.clocks]]]][close $channel]
}

# --------------------------------------------------------------------------
# Reset pins
# --------------------------------------------------------------------------

# Delay buffer behind rst_n and ring_rst_n for their hold in the test modes
# (top_cts.tcl), the slowest flavour, about 10 ps a buffer at FF
set reset_hold_buffer      BUFx2_ASAP7_75t_R
