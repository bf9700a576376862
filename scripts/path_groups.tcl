# ==========================================================================
# path_groups.tcl  Setup endpoints of a stage sorted into design groups
# ==========================================================================

# Loads one stage database of a level (GROUP_STAGE, with the level's SDC)
# and sorts every setup endpoint whose slack is below GROUP_MARGIN_PS (0 by
# default) into the groups below, by its start and end points. Each group
# line gives the endpoint count and the worst slack. A stage before the
# clock tree is timed at SS with ideal clocks, a later one at SS and FF
# with the tree propagated. Slacks are in the library's unit, ps. Writes
# reports/GROUP_STAGE.groups and prints it.

set stage  $::env(GROUP_STAGE)
set margin [expr {[info exists ::env(GROUP_MARGIN_PS)] ? $::env(GROUP_MARGIN_PS) : 0.0}]

if {[string match {[1-4]_*} $stage]} {
    source $::env(FLOW_DIR)/lib/setup.tcl
} else {
    source $::env(FLOW_DIR)/lib/corners.tcl
}
load_stage $build_dir/$stage.odb
if {[file exists $build_dir/$stage.spef]} {
    read_spef $build_dir/$stage.spef
} elseif {$stage eq "final"} {
    error "path_groups: no parasitics for the routed stage"
} else {
    estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# Groups, first match wins: name, start pattern, end pattern
# --------------------------------------------------------------------------

# Patterns match the hierarchical name of a start or end register, or a
# port name. At the top the partitions' pins appear as u_bank_*/pin and
# u_merge/pin.
set groups {
    e6_loop          {*u_trigger.state*  *u_trigger.held_count* *u_trigger.first_time* *u_trigger.holdoff*}
                     {*u_trigger.state*  *u_trigger.held_count* *u_trigger.first_time* *u_trigger.holdoff*}
    top_edge_counts  {u_bank_*}         {u_bank_*/edge_*}
    ports            {PORT}             {*}
    ports            {*}                {PORT}
    bank_threshold   {*}                {*u_threshold.*}
    bank_neighborhood {*}               {*u_neighborhood.* *edge_*}
    bank_memory      {*}                {*u_intake.* *u_memory.* *u_window.* *u_select.*}
    merge_sort       {*}                {*u_sort.* *u_precompute.*}
    event_link       {*}                {*u_link.* *u_store.* *evt_*}
    merge_trigger    {*}                {*u_trigger.*}
    other            {*}                {*}
}

proc point_name {pin} {
    if {[get_property $pin is_port]} {
        return PORT
    }
    return [get_full_name $pin]
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
               -slack_max $margin]

set counts [dict create]
set worst  [dict create]
set first  [dict create]
foreach path $paths {
    set start [point_name [get_property $path startpoint]]
    set end   [point_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set group ""
    foreach {name starts ends} $groups {
        if {$name eq "ports" && ($start ne "PORT" && $end ne "PORT")} {
            continue
        }
        if {[matches $start $starts] && [matches $end $ends]} {
            set group $name
            break
        }
    }
    dict incr counts $group
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
        dict set worst $group $slack
        dict set first $group "$start -> $end"
    }
}

set file $build_dir/reports/$stage.groups
set channel [open $file w]
puts $channel [format "# %s %s: setup endpoints below %.1f ps, %d in all" $level $stage $margin [llength $paths]]
puts $channel [format "%-18s %8s %10s  %s" group endpoints worst_ps "worst path"]
foreach {name starts ends} $groups {
    if {[dict exists $counts $name] && ![info exists shown($name)]} {
        set shown($name) 1
        puts $channel [format "%-18s %8d %10.1f  %s" $name [dict get $counts $name] [dict get $worst $name] [dict get $first $name]]
    }
}
close $channel
puts [string trimright [read [set channel [open $file]]]][close $channel]

# --------------------------------------------------------------------------
# Named loops
# --------------------------------------------------------------------------

# Worst setup slack inside the register sets that the late changes touched,
# whatever its margin
set named_paths {
    ptf_merge e6_loop   {u_trigger.state* u_trigger.held_count* u_trigger.first_time* u_trigger.holdoff*}
                        {u_trigger.state* u_trigger.held_count* u_trigger.first_time* u_trigger.holdoff*}
    ptf_bank  threshold {u_threshold.g_group*.average_q*} {u_threshold.g_quarter*.quarter_q*}
}
set channel [open $file a]
foreach {owner name from to} $named_paths {
    if {$owner ne $level} {
        continue
    }
    set paths [find_timing_paths -from [get_cells $from] -to [get_cells $to] -path_delay max]
    if {![llength $paths]} {
        error "path_groups: no path in $name"
    }
    set line [format "%-18s %8s %10.1f  %s" $name path [get_property [lindex $paths 0] slack] \
                  "[get_full_name [get_property [lindex $paths 0] startpoint]] -> [get_full_name [get_property [lindex $paths 0] endpoint]]"]
    puts $channel $line
    puts $line
}
close $channel

