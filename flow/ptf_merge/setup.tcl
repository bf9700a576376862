# ==========================================================================
# setup.tcl  ptf_merge sizes, margins and object names
# ==========================================================================

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# The target holds for the routed database. The clock tree, port buffers
# and hold repair add 3.2 points after the floorplan, so the core is sized
# for the target less that allowance.
set core_utilization    0.50
set utilization_growth  0.032
set margin_x            0.864
set margin_y            1.080

# The core is as tall as two bank dies and the 12 um channel between them,
# less its own margins, so its width follows from the utilization.
set bank [interp create]
$bank eval [list source [file join [file dirname [info script]] .. ptf_bank setup.tcl]]
set core_shape  height
set core_height [expr {2 * ([$bank eval {set core_height}] + 2 * [$bank eval {set margin_y}]) + 12.0 - 2 * $margin_y}]
interp delete $bank
set core_width   51.840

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

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

set pdn_m5_pitch     5.400
set pdn_m5_offset    2.700
set pdn_m6_pitch     5.400
set pdn_m6_offset    2.700
set pdn_sram_pitch   2.160
set pdn_sram_offset  1.080
