# ==========================================================================
# report.tcl  Paths and cell counts of a late change
# ==========================================================================

# Worst paths between the register groups that the level settings name,
# in eco_paths as {label from to}, for each corner. The base database
# lacks the new registers, and a group without them is passed by there.
proc eco_report_paths {name {base 0}} {
    global build_dir corners eco_paths
    set file $build_dir/reports/${name}_paths.rpt
    file delete $file
    set channel [open $build_dir/reports/$name.figures a]
    foreach {label from to} $eco_paths {
        set sources [get_cells $from]
        set sinks [get_cells $to]
        if {![llength $sources] || ![llength $sinks]} {
            if {$base} {
                puts "ECO: path group $label is not in the base"
                continue
            }
            error "eco: path group $label matches no register"
        }
        foreach corner $corners {
            foreach delay {max min} {
                set paths [find_timing_paths -from $sources -to $sinks -path_delay $delay -corner $corner]
                if {![llength $paths]} {
                    error "eco: no $delay path in group $label at $corner"
                }
                set slack [get_property [lindex $paths 0] slack]
                set kind [expr {$delay eq "max" ? "setup" : "hold"}]
                puts $channel [format "%s_%s_%s_ps %.1f" $label $kind $corner $slack]
                puts [format "ECO: %s %s %s %.1f ps" $label $kind $corner $slack]
            }
            report_checks -from $sources -to $sinks -path_delay max -corner $corner \
                -format full_clock_expanded -fields {slew cap fanout} >> $file
        }
    }
    close $channel
}

proc eco_record_cells {file moved resized} {
    set registers 0
    foreach inst $::eco_added {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr registers
        }
    }
    set channel [open $file a]
    puts $channel "cells_added [llength $::eco_added]"
    puts $channel "registers_added $registers"
    puts $channel "spare_flops_used [llength $::eco_spares_used]"
    puts $channel "cells_removed [llength $::eco_removed]"
    puts $channel "cells_moved [llength $moved]"
    puts $channel "cells_resized [llength $resized]"
    puts $channel "registers_renamed [llength $::eco_renamed]"
    close $channel
    puts [format "ECO: %d cells added (%d registers), %d spare flops used, %d removed, %d moved, %d resized" \
        [llength $::eco_added] $registers [llength $::eco_spares_used] [llength $::eco_removed] \
        [llength $moved] [llength $resized]]
    foreach name $moved {
        puts "ECO: moved $name"
    }
}
