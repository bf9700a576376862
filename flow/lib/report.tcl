# ==========================================================================
# report.tcl  Stage timing and area reports
# ==========================================================================

proc report_stage {name} {
    global build_dir
    set file $build_dir/reports/$name.rpt
    set figures $build_dir/reports/$name.figures
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $file
    report_checks -path_delay min -group_path_count 5 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

    set counts [cell_summary]
    set channel [open $figures w]
    puts $channel [format "wns_ps %.1f"          [expr {1e12 * [sta::worst_slack_cmd max]}]]
    puts $channel [format "tns_ps %.1f"          [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
    puts $channel [format "hold_ps %.1f"         [expr {1e12 * [sta::worst_slack_cmd min]}]]
    puts $channel [format "utilization_pct %.2f" [expr {100.0 * [core_utilization]}]]
    puts $channel [format "cell_area_um2 %.1f"   [cell_area]]
    dict for {key value} $counts {
        puts $channel "$key $value"
    }
    puts $channel [format "slvt_pct %.2f" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
    close $channel
    puts "Figures of $name:"
    puts [string trimright [read [set channel [open $figures]]]][close $channel]
}
