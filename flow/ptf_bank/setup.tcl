# ==========================================================================
# setup.tcl  ptf_bank sizes, margins and object names
# ==========================================================================

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# The core area is sized for the routed target less the 3.6 points that
# the clock tree, port buffers and hold repair add. Its shape follows from
# the die (flow/lib/outline.tcl).
set core_utilization    0.46
set utilization_growth  0.036
source [file join [file dirname [info script]] .. lib outline.tcl]
set core_width  [dict get $outline bank_core_width]
set core_height [dict get $outline bank_core_height]
set margin_x    $bank_margin_x
set margin_y    $bank_margin_y

# --------------------------------------------------------------------------
# SRAM row
# --------------------------------------------------------------------------

set sram_master      fakeregfile_64x64
set ring_srams       {*ring*}
set delay_srams      {*delay*}
set sram_channel     10.800
set sram_halo_x       1.080
set sram_halo_y       0.540
set channel_density  50
set sram_orientations {MY R0}

# --------------------------------------------------------------------------
# Pin sides
# --------------------------------------------------------------------------

set pin_sides {
    hit_*           north
    edge_east_*     east
    edge_corner_*   east
    edge_south_*    south
    surv_*          south
    cfg_*           south
    sts_*           south
    clk             south
    rst_n           south
    scan_*          south
    test_mode       south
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
    threshold  {u_threshold.*}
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
