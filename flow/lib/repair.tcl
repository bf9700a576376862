# ==========================================================================
# repair.tcl  Design repair of a stage
# ==========================================================================

# Case analysis holds scan_en constant in func mode, so the repair never
# sees the slew of its buffer tree, which sign-off checks in every mode.
# A level whose settings set repair_scan_enable repairs that tree too.
proc repair_design_stage {} {
    set scan_enable [expr {[info exists ::repair_scan_enable] && $::repair_scan_enable}]
    if {$scan_enable} {
        unset_case_analysis [get_ports scan_en]
    }
    repair_design
    if {$scan_enable} {
        set_case_analysis 0 [get_ports scan_en]
    }
}
