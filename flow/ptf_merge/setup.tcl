# ==========================================================================
# setup.tcl  ptf_merge sizes, margins and object names
# ==========================================================================

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# The core area is sized for the routed target less the 3.2 points that
# the clock tree, port buffers and hold repair add. It is as tall as two
# bank dies and the channel between them (flow/lib/outline.tcl).
set core_utilization    0.50
set utilization_growth  0.032
source [file join [file dirname [info script]] .. lib outline.tcl]
set core_width  [dict get $outline merge_core_width]
set core_height [dict get $outline merge_core_height]

# --------------------------------------------------------------------------
# SRAM column
# --------------------------------------------------------------------------

set sram_master      fakeram_256x64
set sram_gap          4.320
set sram_halo_x       1.080
set sram_halo_y       0.540
set channel_width    10.800
set channel_density  50
set sram_orientations {R0}

# --------------------------------------------------------------------------
# Pin sides
# --------------------------------------------------------------------------

set pin_sides {
    surv_*          west
    clk             west
    rst_n           west
    scan_*          west
    test_mode       west
    evt_*           east
    time_count*     east
    cfg_*           east
    sts_*           east
}

# --------------------------------------------------------------------------
# Taps and scan
# --------------------------------------------------------------------------

set tap_distance         25
set scan_chains          2
# Grid step of the stitch order, two rows
set scan_band            0.54

# Reset simulation for the chain ends
set scan_reset_cycles    16
set scan_release_cycles  64
set sync_first_stage     {*.meta*}

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

set place_density    0.60

# Spare cells, by site and the registers that they stand beside
set spare_sites {
    trigger    {u_trigger.state* u_trigger.held_count* u_trigger.first_time* u_trigger.timer*}
}

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

set pdn_m5_pitch     5.400
set pdn_m5_offset    2.700
set pdn_m6_pitch     5.400
set pdn_m6_offset    2.700
set pdn_sram_pitch   2.160
set pdn_sram_offset  1.080
