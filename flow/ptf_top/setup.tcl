# ==========================================================================
# setup.tcl  ptf_top partitions, margins and object names
# ==========================================================================

# --------------------------------------------------------------------------
# Partition views
# --------------------------------------------------------------------------

set partitions {ptf_bank ptf_merge}

# Placement reads the slow views alone. The stages after it load a view
# for each of their corners.
foreach partition $partitions {
    set view_dir [file join [file dirname $build_dir] $partition views]
    read_lef $view_dir/$partition.lef
    if {[info exists corners]} {
        foreach corner $corners {
            read_liberty -corner $corner $view_dir/${partition}_$corner.lib
        }
    } else {
        read_liberty $view_dir/${partition}_SS.lib
    }
}

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# Die aspect, edge strips, channels and margins
source [file join [file dirname [info script]] .. lib outline.tcl]

set bank_instances {
    u_bank_nw  R0
    u_bank_ne  MY
    u_bank_sw  MX
    u_bank_se  R180
}
set merge_instance   u_merge

# Rows stop short of the partitions by this much, which keeps the space in
# front of their pins free for the top's wires.
set block_halo_x     1.080
set block_halo_y     1.080

# --------------------------------------------------------------------------
# Die pins
# --------------------------------------------------------------------------

# Edge of each port group, in the order in which the groups are placed
set pin_sides {
    hit_nw_*        north
    hit_ne_*        north
    hit_sw_*        south
    hit_se_*        south
    evt_*           east
    ring_*          east
    time_*          west
    clk             west
    rst_n           west
    scan_*          west
    test_mode       west
}
set pin_step         0.192

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# The top routes over the partitions on M7, which they leave free.
set routing_layers   M2-M7
set top_layer        M7

# --------------------------------------------------------------------------
# Taps and scan
# --------------------------------------------------------------------------

set tap_distance     25
set scan_band        5.4
set sync_first_stage {*.meta*}
set reset_sync_flop  DFFASRHQNx1_ASAP7_75t_*

# Chain of each top clock, by scan port index
set scan_chains {
    10  clk
    11  ring_clk
}

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

set place_density    0.40

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

set pdn_m5_pitch     5.400
set pdn_m5_offset    2.700
set pdn_m6_pitch     5.400
set pdn_m6_offset    2.700
# The sign-off drop analysis feeds each partition's current in near its
# centre, so the drop there follows the distance to the nearest M7 strap.
# At 0.544 um every 10.8 um the banks drew 2.22% (run final-1); 0.288 um
# every 5.4 um gave 1.14% at the grid stage for the same M7 track use
# (runs/ptf_top_ir.rst).
set pdn_m7_width     0.288
set pdn_m7_spacing   0.096
set pdn_m7_pitch     5.400
set pdn_m7_offset    2.700

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# Design repair skips nets that case analysis holds constant, which in the
# flow's func constraints are the test pins' nets, although sign-off limits
# their slew in every mode. The test_mode net, which runs to all five
# partitions, read 328 ps at SS against 320 ps, so the case analysis is
# lifted from these pins while design repair runs.
set test_pins {test_mode scan_en}
