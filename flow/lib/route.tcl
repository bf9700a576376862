# ==========================================================================
# route.tcl  Router violation count
# ==========================================================================

# Each violation in the router's report starts with a "violation type" line.
# A missing report counts as a failure, not as a clean route.
proc route_violations {file} {
    if {![file exists $file]} {
        error "route: no violation report $file"
    }
    set channel [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}
