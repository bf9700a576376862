# ==========================================================================
# power_ratio.tcl  Idle against full-load standard-cell power
# ==========================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set check_dir  $::env(CHECK_DIR)
set check_name idle_power_ratio
set limit_pct  15.0
set scope      power_harness/bench/dut

# No SDC is read. Its clocks would override the recorded activity of every
# clock net, the gated ones too, and hide the clock gating that the idle
# figure depends on.
read_flat_design {TT}

# --------------------------------------------------------------------------
# Power of each run
# --------------------------------------------------------------------------

# design_power gives internal, switching, leakage and total for the whole
# design, then for the sequential, combinational, clock, macro and pad
# groups. Standard-cell power is the total less the SRAMs and pads.
proc cell_power_mw {} {
    set groups [sta::design_power [sta::cmd_scene]]
    set total [lindex $groups 3]
    set macro [lindex $groups 19]
    set pad   [lindex $groups 23]
    expr {1e3 * ($total - $macro - $pad)}
}

set power {}
foreach run {idle workload} {
    read_vcd -scope $scope [require_file $check_dir/$run.vcd]
    sta::redirect_string_begin
    report_activity_annotation
    set annotation [sta::redirect_string_end]
    puts $annotation
    if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missed]} {
        stop_check "activity annotation of $run not understood"
    }
    if {$missed > 0.05 * ($annotated + $missed)} {
        fault "$run activity misses $missed of [expr {$annotated + $missed}] pins"
    }
    report_power > $check_dir/power_$run.rpt
    dict set power $run [cell_power_mw]
    puts [format "%s: standard cells %.3f mW" $run [dict get $power $run]]
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

set idle [dict get $power idle]
set full [dict get $power workload]
if {$full <= 0} {
    stop_check "full-load power is $full mW"
}
set ratio [expr {100.0 * $idle / $full}]
if {$ratio > $limit_pct} {
    fault [format "above the limit of %.0f%%" $limit_pct]
}
set summary [format "idle_power_ratio  %.1f%% of full load (%.3f of %.3f mW)" $ratio $idle $full]
if {[llength $faults]} {
    puts "$summary, [join $faults {; }]  FAIL"
    exit 1
}
puts "$summary  PASS"
