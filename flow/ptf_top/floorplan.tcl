# ==========================================================================
# floorplan.tcl  ptf_top outline, partitions and die pins
# ==========================================================================

# --------------------------------------------------------------------------
# Outline from the partitions
# --------------------------------------------------------------------------

lassign [macro_size ptf_bank]  bank_width  bank_height
lassign [macro_size ptf_merge] merge_width merge_height

# The partitions are later shifted by up to half a track step onto the
# top's tracks, so they are set one step closer than the channel limit.
set channel       [expr {$channel_limit - 0.048}]

# Two banks and the middle channel set the column height, unless the merge
# is taller. The die is snapped up to whole rows, which widens the edge
# strips by less than a row and leaves the channels as they are.
set column_height [expr {max(2 * $bank_height + $channel, $merge_height)}]
set core_height   [expr {ceil(($column_height + 2 * $edge_strip - 2 * $margin_y) / 0.27 - 1e-6) * 0.27}]
set die_height    [expr {$core_height + 2 * $margin_y}]
set core_width    [snap [expr {$die_aspect * $die_height - 2 * $margin_x}] 0.432]
set die_width     [expr {$core_width + 2 * $margin_x}]

set strip_y       [expr {($die_height - $column_height) / 2}]
set merge_column  [expr {$die_width - 2 * $edge_strip - 2 * $bank_width - 2 * $channel}]
if {$merge_column < $merge_width} {
    error "floorplan: merge column of $merge_column um is narrower than the merge ($merge_width um)"
}

make_outline $core_width $core_height $margin_x $margin_y

puts [format "Outline: bank %.3f x %.3f, merge %.3f x %.3f um" $bank_width $bank_height $merge_width $merge_height]
puts [format "Outline: die %.3f x %.3f um (%.3f to 1), merge column %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $merge_column]

# --------------------------------------------------------------------------
# Partitions
# --------------------------------------------------------------------------

# Places a partition with its outline's lower-left corner near x and y,
# then moves it by less than a track step so that its M4 and M5 pins lie
# on the top's tracks, whatever its orientation.
proc place_partition {name x y orientation} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "floorplan: no instance $name"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set shift_x 0.0
    set shift_y 0.0
    foreach iterm [$inst getITerms] {
        set layer [pin_layer $iterm]
        set box [$iterm getBBox]
        if {$layer eq "M5" && $shift_x == 0.0} {
            set centre [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set shift_x [expr {[pin_track M5 $centre x] - $centre}]
        }
        if {$layer eq "M4" && $shift_y == 0.0} {
            set centre [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            set shift_y [expr {[pin_track M4 $centre y] - $centre}]
        }
    }
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list [expr {$x + $shift_x}] [expr {$y + $shift_y}]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    return $inst
}

proc pin_layer {iterm} {
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            return [[$box getTechLayer] getName]
        }
    }
    return ""
}

set west_x   $edge_strip
set east_x   [expr {$edge_strip + $bank_width + $channel}]
set south_y  $strip_y
set north_y  [expr {$strip_y + $bank_height + $channel}]

foreach {name orientation} $bank_instances {
    set x [expr {[string match *w $name] ? $west_x : $east_x}]
    set y [expr {[string match *_n? $name] ? $north_y : $south_y}]
    place_partition $name $x $y $orientation
}

# The merge stands a channel east of the banks, and what the column has
# left over widens the east strip.
set merge_x [expr {$east_x + $bank_width + $channel}]
set merge_y [expr {$strip_y + ($column_height - $merge_height) / 2}]
place_partition $merge_instance $merge_x $merge_y R0

# Every partition pin must lie on a top track.
set off_track 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set layer [pin_layer $iterm]
        if {$layer ni {M4 M5}} continue
        set box [$iterm getBBox]
        if {$layer eq "M5"} {
            set centre [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set track  [pin_track M5 $centre x]
        } else {
            set centre [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            set track  [pin_track M4 $centre y]
        }
        if {abs($track - $centre) > 0.0005} {
            incr off_track
        }
    }
}
if {$off_track} {
    error "floorplan: $off_track partition pins are off the top's tracks"
}

# --------------------------------------------------------------------------
# Die pins
# --------------------------------------------------------------------------

# Partition pins that a port serves, on its own net or past one buffer
proc served_pins {term} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ![regexp {^(BUF|HB)} [$master getName]]} continue
        foreach other [$inst getITerms] {
            if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
                lappend nets [$other getNet]
            }
        }
    }
    set pins {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

proc pin_centre {iterm axis} {
    set box [$iterm getBBox]
    if {$axis eq "x"} {
        microns [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
        microns [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Ports that serve no partition pin are centred on an anchor of their
# edge: the ring beside the merge's configuration and status pins, the
# rest of the west side at mid-height, where the middle channel starts.
set merge [[ord::get_db_block] findInst $merge_instance]
set merge_ring_pins {}
foreach iterm [$merge getITerms] {
    if {[string match {cfg_*} [[$iterm getMTerm] getName]] || [string match {sts_*} [[$iterm getMTerm] getName]]} {
        lappend merge_ring_pins [pin_centre $iterm y]
    }
}
set anchors [dict create \
    north [expr {$die_width / 2}] \
    south [expr {$die_width / 2}] \
    east  [mean $merge_ring_pins] \
    west  [expr {$die_height / 2}]]

set wanted [dict create north {} south {} east {} west {}]
set left_over [dict create north {} south {} east {} west {}]
foreach name [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] { $term getName }]] {
    set term [[ord::get_db_block] findBTerm $name]
    if {[$term getSigType] in {POWER GROUND}} continue
    set edge ""
    foreach {pattern side} $pin_sides {
        if {[string match $pattern $name]} {
            set edge $side
            break
        }
    }
    if {$edge eq ""} {
        error "floorplan: port $name has no edge"
    }
    set axis [expr {$edge in {north south} ? "x" : "y"}]
    set pins [served_pins $term]
    if {[llength $pins]} {
        dict lappend wanted $edge [list [mean [lmap pin $pins { pin_centre $pin $axis }]] $name]
    } else {
        dict lappend left_over $edge $name
    }
}

dict for {edge names} $left_over {
    set start [expr {[dict get $anchors $edge] - ([llength $names] - 1) * $pin_step / 2}]
    foreach name $names {
        dict lappend wanted $edge [list $start $name]
        set start [expr {$start + $pin_step}]
    }
}

# Along each edge the ports keep their wanted order and are pushed apart
# to the pin step where they crowd.
set placed 0
dict for {edge entries} $wanted {
    set last -1e9
    foreach entry [lsort -real -index 0 $entries] {
        lassign $entry position name
        set position [expr {max($position, $last + $pin_step)}]
        place_port $name $edge $position
        set last $position
        incr placed
    }
}
puts "Pins: $placed die pins placed"
