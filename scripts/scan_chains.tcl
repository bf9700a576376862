# ==========================================================================
# scan_chains.tcl  Expected chain lengths for the scan shift bench
# ==========================================================================

# tclsh scan_chains.tcl LEVEL BUILD_DIR OUT_FILE
lassign $argv level build out_file

proc chain_lengths {file} {
    if {![file exists $file]} {
        puts stderr "scan_chains: missing $file"
        exit 1
    }
    set lengths [dict create]
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq ""} continue
        if {[llength $line] != 2 || ![string is integer -strict [lindex $line 0]]} {
            puts stderr "scan_chains: unreadable line in $file: $line"
            exit 1
        }
        dict incr lengths [lindex $line 0]
    }
    close $channel
    return $lengths
}

# Top chains 0 to 9 pass through the partitions, two a partition instance
# in the order of the interface table, and 10 and 11 are the top's own.
if {$level eq "ptf_top"} {
    set bank  [chain_lengths $build/ptf_bank/scan_chains.txt]
    set merge [chain_lengths $build/ptf_merge/scan_chains.txt]
    set top   [chain_lengths $build/ptf_top/scan_chains.txt]
    set order {}
    foreach instance {nw ne sw se} {
        lappend order [dict get $bank 0] [dict get $bank 1]
    }
    lappend order [dict get $merge 0] [dict get $merge 1] [dict get $top 10] [dict get $top 11]
} else {
    set lengths [chain_lengths $build/$level/scan_chains.txt]
    set order {}
    foreach chain [lsort -integer [dict keys $lengths]] {
        if {$chain != [llength $order]} {
            puts stderr "scan_chains: chain $chain follows [llength $order] chains"
            exit 1
        }
        lappend order [dict get $lengths $chain]
    }
}

set channel [open $out_file w]
puts $channel "localparam string LEVEL = \"$level\";"
puts $channel "localparam int CHAINS = [llength $order];"
puts $channel "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $order {, }]};"
puts $channel "localparam int LONGEST = [tcl::mathfunc::max {*}$order];"
close $channel
