# ==========================================================================
# route.tcl  Global route overflow and router violation count
# ==========================================================================

# The global router keeps its congestion markers in the database, where a
# later route that stores none leaves them standing. They are cleared
# before each route and counted after it.
proc clear_route_markers {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
}

proc route_overflow {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}
}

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
