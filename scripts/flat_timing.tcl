# ==========================================================================
# flat_timing.tcl  Setup and hold of the flat hierarchy in one mode
# ==========================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set mode       $::env(MODE)
set check_name "flat_timing $mode"
set corners    {SS TT FF}
set report     $::env(CHECK_DIR)/flat_timing_$mode.rpt
set sdc_dir    [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints/ptf_top"}]

read_flat_design $corners

# Port delays count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc [require_file $sdc_dir/$mode.sdc]
set_propagated_clock [all_clocks]
derate_macros

# --------------------------------------------------------------------------
# Paths
# --------------------------------------------------------------------------

set channel [open $report w]
close $channel
foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap} >> $report
    report_checks -corner $corner -path_delay min -group_path_count 5 -sort_by_slack >> $report
}
report_parasitic_annotation >> $report

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

set worst_setup {}
set worst_hold  {}
set figures {}
foreach corner $corners {
    set scene [sta::find_scene $corner]
    set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    set hold  [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    lappend figures [format "%s %.1f/%.1f" $corner $setup $hold]
    if {$worst_setup eq "" || $setup < [lindex $worst_setup 0]} {
        set worst_setup [list $setup $corner]
    }
    if {$worst_hold eq "" || $hold < [lindex $worst_hold 0]} {
        set worst_hold [list $hold $corner]
    }
}
puts "setup/hold ps by corner: [join $figures {, }]"

if {[lindex $worst_setup 0] < 0} {
    fault [format "setup misses by %.1f ps at %s" [expr {-[lindex $worst_setup 0]}] [lindex $worst_setup 1]]
}
if {[lindex $worst_hold 0] < 0} {
    fault [format "hold misses by %.1f ps at %s" [expr {-[lindex $worst_hold 0]}] [lindex $worst_hold 1]]
}

set summary [format "flat_timing %s  setup %.1f ps (%s), hold %.1f ps (%s)" $mode \
    {*}$worst_setup {*}$worst_hold]
if {[llength $faults]} {
    puts "$summary, [join $faults {; }]  FAIL"
    exit 1
}
puts "$summary  PASS"
