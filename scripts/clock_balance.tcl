# ==========================================================================
# clock_balance.tcl  Clock insertion delay of every level, flat
# ==========================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set check_name clock_balance
set limit_ps   30.0

read_flat_design {SS TT FF}
set ::clock_tree_built 1
# SDC_DIR names another set of top constraints, such as a speed grade's
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints/ptf_top"}]
read_sdc [require_file $sdc_dir/func.sdc]
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Latency at each register
# --------------------------------------------------------------------------

# The latest rising arrival at a register's clock pin is its SS latency
# and the earliest its FF latency, derates included. SRAM clock pins are
# left out, as in the port budgets.
proc group_of {pin} {
    set name [get_full_name $pin]
    foreach {instance level} $::partition_instances {
        if {[string match $instance/* $name]} {
            return $instance
        }
    }
    return ptf_top
}

set groups [concat ptf_top [dict keys $partition_instances]]
set late  {}
set early {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set group [group_of $pin]
    dict lappend late  $group [get_property $pin arrival_max_rise]
    dict lappend early $group [get_property $pin arrival_min_rise]
}

# --------------------------------------------------------------------------
# Balance against the top's own registers
# --------------------------------------------------------------------------

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set figures {}
foreach {corner table} [list SS $late FF $early] {
    foreach group $groups {
        if {![dict exists $table $group]} {
            stop_check "no clk registers found in $group"
        }
        set values [dict get $table $group]
        foreach value $values {
            if {![string is double -strict $value]} {
                stop_check "no clock arrival at a register of $group ($value)"
            }
        }
        dict set means $corner $group [mean $values]
        set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
        puts [format "%s %-10s %6d registers, mean %7.1f ps, min %7.1f, max %7.1f, skew %6.1f" $corner $group \
            [llength $values] [dict get $means $corner $group] [tcl::mathfunc::min {*}$values] \
            [tcl::mathfunc::max {*}$values] $skew]
    }
    set reference [dict get $means $corner ptf_top]
    set worst 0.0
    set worst_group ""
    foreach group [dict keys $partition_instances] {
        set offset [expr {[dict get $means $corner $group] - $reference}]
        if {abs($offset) >= abs($worst)} {
            set worst $offset
            set worst_group $group
        }
    }
    lappend figures [format "%s %+.1f ps (%s)" $corner $worst $worst_group]
    if {abs($worst) > $limit_ps} {
        fault [format "%s mean insertion of %s is %+.1f ps from the top's, limit %.0f" $corner $worst_group $worst $limit_ps]
    }
}

set summary "clock_balance  partitions against the top registers: [join $figures {, }]"
if {[llength $faults]} {
    puts "$summary, [join $faults {; }]  FAIL"
    exit 1
}
puts "$summary  PASS"
