# ==========================================================================
# flat_design.tcl  Every level's netlist linked flat under ptf_top
# ==========================================================================

set build_root $::env(BUILD_ROOT)
source $::env(FLOW_DIR)/lib/platform.tcl

set partition_instances {
    u_bank_nw  ptf_bank
    u_bank_ne  ptf_bank
    u_bank_sw  ptf_bank
    u_bank_se  ptf_bank
    u_merge    ptf_merge
}

# Each level's stage is final unless STAGE_<level> names an earlier one,
# which is only for trials before the routed databases exist.
proc stage_of {level} {
    if {[info exists ::env(STAGE_$level)]} {
        return $::env(STAGE_$level)
    }
    return final
}

# Problems that must fail the check once its figures are printed
set faults {}

proc fault {text} {
    lappend ::faults $text
    puts "fault: $text"
}

# A check that cannot go on prints its verdict and stops
proc stop_check {text} {
    puts "$::check_name  $text  FAIL"
    exit 1
}

proc require_file {file} {
    if {![file exists $file]} {
        stop_check "missing $file"
    }
    return $file
}

proc read_flat_design {corners} {
    global build_root place_flavours partition_instances

    define_corners {*}$corners
    foreach file [lef_files $place_flavours] {
        read_lef $file
    }
    foreach corner $corners {
        foreach file [concat [liberty_files $corner $place_flavours] [macro_liberty_files]] {
            read_liberty -corner $corner $file
        }
    }

    foreach level {ptf_bank ptf_merge ptf_top} {
        read_verilog [require_file $build_root/$level/[stage_of $level].v]
    }
    link_design -hier ptf_top

    # Partition SPEFs are read into their instances. ASAP7 has one RC
    # set, so each corner reads the same files.
    set spefs [list {} $build_root/ptf_top/[stage_of ptf_top].spef]
    foreach {instance level} $partition_instances {
        lappend spefs $instance $build_root/$level/[stage_of $level].spef
    }
    set unread {}
    foreach {instance file} $spefs {
        if {![file exists $file]} {
            lappend unread [expr {$instance eq {} ? {ptf_top} : $instance}]
            continue
        }
        foreach corner $corners {
            if {$instance eq ""} {
                read_spef -corner $corner $file
            } else {
                read_spef -corner $corner -path $instance $file
            }
        }
    }
    if {[llength $unread]} {
        fault "no parasitics for [join $unread {, }]"
    }
}

# The SRAMs have only a typical view, which the partition SDCs derate by
# 10%. The top SDC never saw them, so the flat session adds the same.
proc derate_macros {} {
    foreach master $::macro_masters {
        set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
        set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$master]
    }
}
