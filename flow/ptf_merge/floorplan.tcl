# ==========================================================================
# floorplan.tcl  ptf_merge outline, SRAM column and pins
# ==========================================================================

make_outline $core_width $core_height $margin_x $margin_y
lassign [core_box] core_west core_south core_east core_north
set middle [expr {($core_south + $core_north) / 2}]

# --------------------------------------------------------------------------
# SRAM column
# --------------------------------------------------------------------------

# Both SRAMs stand flush with the east edge around mid-height, one above
# the other, with their pin edges facing west towards the staging buffer.
set srams [macros_of $sram_master]
if {[llength $srams] != 2} {
    error "floorplan: expected 2 SRAMs, found [llength $srams]"
}
lassign [macro_size $sram_master] sram_width sram_height
set sram_x      [expr {$core_east - $sram_width}]
set stack_south [expr {$middle - $sram_height - $sram_gap / 2}]
place_sram [lindex $srams 0] $sram_x [expr {$middle + $sram_gap / 2}] R0
place_sram [lindex $srams 1] $sram_x $stack_south R0
set stack_north [expr {$middle + $sram_gap / 2 + $sram_height}]

# Room for the SRAM hold buffers west of the pin edges
create_blockage -region [list [expr {$sram_x - $channel_width}] $stack_south $sram_x $stack_north] \
    -max_density $channel_density

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

set pin_step 0.192

# Survivors on the west edge at mid-height, lane 0 at the top
set names {}
for {set lane 0} {$lane < 8} {incr lane} {
    lappend names surv_valid\[$lane\]
    for {set bit [expr {8 * $lane}]} {$bit < 8 * ($lane + 1)} {incr bit} {
        lappend names surv_addr\[$bit\]
    }
    for {set bit [expr {16 * $lane}]} {$bit < 16 * ($lane + 1)} {incr bit} {
        lappend names surv_ts\[$bit\]
    }
}
set y [expr {$middle + [llength $names] * $pin_step / 2}]
foreach name $names {
    place_port $name west $y
    set y [expr {$y - $pin_step}]
}

# Event link on the east edge above the SRAM column, ring side below it
set y [expr {$stack_north + $pin_step}]
foreach name [concat [port_bits evt_*] [port_bits time_count*]] {
    place_port $name east $y
    set y [expr {$y + $pin_step}]
}
set y [expr {$stack_south - $pin_step}]
foreach name [concat [port_bits cfg_*] [port_bits sts_*]] {
    place_port $name east $y
    set y [expr {$y - $pin_step}]
}

# Clock, reset and scan on the west edge below the survivors
set west {}
foreach pattern {clk rst_n scan_* test_mode} {
    set west [concat $west [port_bits $pattern]]
}
set_io_pin_constraint -pin_names $west -region left:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
