# ==========================================================================
# outline.tcl  Die and partition outlines from the floorplan targets
# ==========================================================================

# --------------------------------------------------------------------------
# Die targets
# --------------------------------------------------------------------------

set die_aspect        1.6
set edge_strip       10.0
set channel_limit    12.0
set margin_x          0.864
set margin_y          1.080

# The bank keeps two rows and one track step between die and core, so
# that its core gains the area that the die can't.
set bank_margin_x     0.432
set bank_margin_y     0.540

# The top shifts each partition by up to half a track step onto its own
# tracks, so the partitions stand one step closer than the channel limit.
set channel_step      0.048

# --------------------------------------------------------------------------
# Partition core areas
# --------------------------------------------------------------------------

# Synthesized cells, scan flip-flops, SRAMs and taps at the floorplan
# utilization (flow/size_core.tcl), that is 42.4% for the bank and 46.8%
# for the merge, each 3.6 and 3.2 points under the routed target.
set bank_core_area   13092
set merge_core_area  11036

# --------------------------------------------------------------------------
# Shapes
# --------------------------------------------------------------------------

# Bank die heights step by eight rows (2.16 um, a whole number of M4
# tracks, so that mirrored pins stay on tracks) and core widths by the site
# and M5 track step.
set bank_height_step  2.160
set width_step        0.432
set row_height        0.270

# Outline of the whole die for a bank die of the given height. The banks
# and their channel set the column height and the die height with it. The
# merge fills the column's height at its own area, and the banks take the
# width that remains once the merge and a strip on each side are placed.
proc die_outline {bank_die_h} {
    global die_aspect edge_strip channel_limit channel_step margin_x margin_y
    global bank_margin_x bank_margin_y merge_core_area width_step row_height

    set channel       [expr {$channel_limit - $channel_step}]
    set bank_core_height [expr {round(($bank_die_h - 2 * $bank_margin_y) * 1000) / 1000.0}]
    set column_height [expr {2 * $bank_die_h + $channel}]

    set merge_core_h  [expr {round(($column_height - 2 * $margin_y) * 1000) / 1000.0}]
    set merge_core_w  [expr {ceil($merge_core_area / $merge_core_h / $width_step - 1e-9) * $width_step}]
    set merge_die_w   [expr {$merge_core_w + 2 * $margin_x}]

    set top_core_h    [expr {ceil(($column_height + 2 * $edge_strip - 2 * $margin_y) / $row_height - 1e-6) * $row_height}]
    set die_h         [expr {$top_core_h + 2 * $margin_y}]
    set die_w         [expr {round(($die_aspect * $die_h - 2 * $margin_x) / $width_step) * $width_step + 2 * $margin_x}]

    set bank_die_w    [expr {($die_w - 2 * $edge_strip - 2 * $channel - $merge_die_w) / 2}]
    set bank_core_w   [expr {floor(($bank_die_w - 2 * $bank_margin_x) / $width_step + 1e-9) * $width_step}]

    dict create bank_core_width $bank_core_w bank_core_height $bank_core_height \
        merge_core_width $merge_core_w merge_core_height $merge_core_h \
        die_width $die_w die_height $die_h
}

# The bank takes the lowest step of height whose outline gives at least its
# core area. A taller bank widens the die by 1.6 times its extra height, so
# the area rises with the height.
set outline {}
for {set steps 30} {$steps <= 60} {incr steps} {
    set outline [die_outline [expr {$steps * $bank_height_step}]]
    set area [expr {[dict get $outline bank_core_width] * [dict get $outline bank_core_height]}]
    if {$area >= $bank_core_area} {
        break
    }
}
