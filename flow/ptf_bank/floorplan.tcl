# ==========================================================================
# floorplan.tcl  ptf_bank outline, SRAM row and pins
# ==========================================================================

make_outline $core_width $core_height $margin_x $margin_y
lassign [core_box] core_west core_south core_east core_north

# --------------------------------------------------------------------------
# SRAM row
# --------------------------------------------------------------------------

# Ring SRAMs 0 and 1 west, the delay pair in the middle under the lanes'
# centre, ring SRAMs 2 and 3 east. Each pair is mirrored so that both pin
# edges face the channel between them, where the hold buffers go.
set srams [macros_of $sram_master]
set ring  [lmap inst $srams { expr {[string match $ring_srams [$inst getName]] ? $inst : [continue]} }]
set delay [lmap inst $srams { expr {[string match $delay_srams [$inst getName]] ? $inst : [continue]} }]
if {[llength $ring] != 4 || [llength $delay] != 2} {
    error "floorplan: expected 4 ring and 2 delay SRAMs, found [llength $ring] and [llength $delay]"
}
set pairs [list [lrange $ring 0 1] $delay [lrange $ring 2 3]]

lassign [macro_size $sram_master] sram_width sram_height
set pair_width [expr {2 * $sram_width + $sram_channel}]
set pair_gap   [expr {($core_width - 3 * $pair_width) / 2}]
set sram_y     [expr {$core_north - $sram_height}]

set channels {}
foreach pair $pairs {
    set x [expr {$core_west + [llength $channels] * ($pair_width + $pair_gap)}]
    place_sram [lindex $pair 0] $x $sram_y MY
    place_sram [lindex $pair 1] [expr {$x + $sram_width + $sram_channel}] $sram_y R0
    lappend channels [list [expr {$x + $sram_width}] $sram_y [expr {$x + $sram_width + $sram_channel}] $core_north]
}

# Room for the SRAM hold buffers
foreach channel $channels {
    create_blockage -region $channel -max_density $channel_density
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# The count array lies under the SRAM row, row 0 at the top.
set array_north [expr {$sram_y - $sram_halo_y}]
set row_pitch    [expr {($array_north - $core_south) / 16.0}]
set column_pitch [expr {$core_width / 16.0}]
set count_width  [llength [port_bits edge_corner_out*]]
set pin_step     0.192

# Hit lanes on the north edge, lane l over columns 4l to 4l+3
for {set lane 0} {$lane < 4} {incr lane} {
    set names [list hit_valid\[$lane\] hit_ready\[$lane\]]
    for {set bit [expr {24 * $lane}]} {$bit < 24 * ($lane + 1)} {incr bit} {
        lappend names hit_data\[$bit\]
    }
    set span [expr {4 * $column_pitch}]
    set start [expr {$core_west + $lane * $span + ($span - [llength $names] * $pin_step) / 2}]
    foreach name $names {
        place_port $name north $start
        set start [expr {$start + $pin_step}]
    }
}

# Edge counts beside their rows (east) and columns (south)
for {set index 0} {$index < 16} {incr index} {
    set y [expr {$array_north - ($index + 0.5) * $row_pitch}]
    set x [expr {$core_west + ($index + 0.5) * $column_pitch}]
    set offset [expr {-$count_width * $pin_step}]
    for {set bit [expr {$count_width * $index}]} {$bit < $count_width * ($index + 1)} {incr bit} {
        place_port edge_east_out\[$bit\]  east  [expr {$y + $offset}]
        place_port edge_east_in\[$bit\]   east  [expr {$y + $offset + $pin_step}]
        place_port edge_south_out\[$bit\] south [expr {$x + $offset}]
        place_port edge_south_in\[$bit\]  south [expr {$x + $offset + $pin_step}]
        set offset [expr {$offset + 2 * $pin_step}]
    }
}

# Corner pair at the south-east corner
set y [expr {$core_south + $pin_step}]
foreach name [concat [port_bits edge_corner_out*] [port_bits edge_corner_in*]] {
    place_port $name east $y
    set y [expr {$y + $pin_step}]
}

# Survivors, configuration, status, clock, reset and scan on the south edge
set south {}
foreach pattern {surv_* cfg_* sts_* clk rst_n scan_* test_mode} {
    set south [concat $south [port_bits $pattern]]
}
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
