# ==========================================================================
# floorplan.tcl  Shared floorplan procedures
# ==========================================================================

proc snap {value pitch} {
    expr {round($value / $pitch) * $pitch}
}

proc snap_down {value pitch} {
    expr {floor($value / $pitch + 1e-9) * $pitch}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# Die and core from the block's core size and margin, with the core on the
# row grid.
proc make_outline {core_width core_height margin_x margin_y} {
    initialize_floorplan \
        -die_area  [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
        -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
        -site asap7sc7p5t
    source $::platform_dir/openRoad/make_tracks.tcl
}

proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { microns $value }
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc macro_size {master} {
    set cell [[ord::get_db] findMaster $master]
    list [microns [$cell getWidth]] [microns [$cell getHeight]]
}

# Places a macro with its lower-left corner at x and at or below y, on the
# M4 track step so that its M4 pins sit on tracks, and fixes it. A macro
# that is meant to be flush with the core top therefore ends at most one
# track step below it.
proc place_sram {inst x y orientation} {
    set y [snap_down $y 0.048]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

set pin_layers {horizontal M4 vertical M5}

proc pin_track {layer coordinate direction} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [[ord::get_db_block] findTrackGrid $tech_layer]
    if {$direction eq "x"} {
        set origin [lindex [$grid getGridPatternX 0] 0]
        set step   [lindex [$grid getGridPatternX 0] 2]
    } else {
        set origin [lindex [$grid getGridPatternY 0] 0]
        set step   [lindex [$grid getGridPatternY 0] 2]
    }
    set value [dbu $coordinate]
    microns [expr {$origin + round(double($value - $origin) / $step) * $step}]
}

# Places one port on a die edge (north, south, east, west) at the track
# nearest to the given position along that edge.
proc place_port {name edge position} {
    set die [[ord::get_db_block] getDieArea]
    set x_max [microns [$die xMax]]
    set y_max [microns [$die yMax]]
    switch $edge {
        north { set layer M5; set x [pin_track M5 $position x]; set y $y_max; set size {0.024 0.192} }
        south { set layer M5; set x [pin_track M5 $position x]; set y 0;      set size {0.024 0.192} }
        east  { set layer M4; set y [pin_track M4 $position y]; set x $x_max; set size {0.192 0.024} }
        west  { set layer M4; set y [pin_track M4 $position y]; set x 0;      set size {0.192 0.024} }
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# Places every signal pin as a pin list gives it (scripts/pin_list.py), so
# that a level laid out again keeps the pins of an earlier layout. Each port
# must be listed once, and every listed name must be a port.
proc place_listed_pins {file} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set scale [expr {double([$block getDefUnits])}]
    set placed {}
    foreach line $lines {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {[lindex $line 0] eq "units"} {
            set scale [expr {double([$block getDefUnits]) / [lindex $line 1]}]
            continue
        }
        lassign $line name layer_name status x1 y1 x2 y2
        set term [$block findBTerm $name]
        set layer [$tech findLayer $layer_name]
        if {$term eq "NULL" || $layer eq "NULL" || $y2 eq ""} {
            error "pin list: line not understood or no such port or layer: $line"
        }
        foreach pin [$term getBPins] {
            odb::dbBPin_destroy $pin
        }
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $layer {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $scale)} }]
        # The database calls the DEF's FIXED status FIRM
        $pin setPlacementStatus [string map {FIXED FIRM} $status]
        lappend placed $name
    }
    set missing {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] ni {POWER GROUND} && [$term getName] ni $placed} {
            lappend missing [$term getName]
        }
    }
    if {[llength $missing]} {
        error "pin list: [llength $missing] ports not in $file, first [lindex $missing 0]"
    }
    if {[llength $placed] != [llength [lsort -unique $placed]]} {
        error "pin list: a port is listed twice in $file"
    }
    puts "Pins: [llength $placed] placed from $file"
}

proc port_bits {pattern} {
    set bits {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$term getName]]} {
            lappend bits [$term getName]
        }
    }
    lsort -dictionary $bits
}

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------

# The stock tap step can drop row pieces that are too short for its tap
# spacing, which leaves channels beside macros without rows or taps. The
# rows are cut around the macros first and recorded. Every piece that the
# tap step dropped is put back, and every piece with a stretch between taps
# longer than twice the tap distance gets more. The stock step staggers
# its taps over adjacent rows, so one row alone has them at that spacing.
proc place_taps {distance halo_x halo_y} {
    set block [ord::get_db_block]
    cut_rows -endcap_master $::tap_master -halo_width_x $halo_x -halo_width_y $halo_y
    set pieces {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend pieces [list [$row getName] [$row getSite] [$row getOrient] [$box xMin] [$box yMin] [$box xMax]]
    }

    tapcell -distance $distance -tapcell_master $::tap_master -endcap_master $::tap_master \
        -halo_width_x $halo_x -halo_width_y $halo_y

    set taps {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            lassign [$inst getLocation] x y
            dict lappend taps $y $x
        }
    }
    set kept {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set kept [list [$box xMin] [$box yMin]] 1
    }

    set master [[ord::get_db] findMaster $::tap_master]
    set tap_width [$master getWidth]
    set step [dbu [expr {2 * $distance}]]
    set restored 0
    set added 0
    foreach piece $pieces {
        lassign $piece name site orient x_min y_min x_max
        if {![dict exists $kept [list $x_min $y_min]]} {
            set site_width [$site getWidth]
            odb::dbRow_create $block ${name}_kept $site $x_min $y_min $orient HORIZONTAL \
                [expr {($x_max - $x_min) / $site_width}] $site_width
            incr restored
        }
        set present [lsort -integer [lmap x [expr {[dict exists $taps $y_min] ? [dict get $taps $y_min] : {}}] {
            expr {$x >= $x_min && $x < $x_max ? $x : [continue]}
        }]]
        set places {}
        set last [expr {$x_min - $step}]
        foreach x [concat $present [list [expr {$x_max - $tap_width + $step}]]] {
            while {$x - $last > $step} {
                set last [expr {min($last + $step, $x_max - $tap_width)}]
                set last [expr {$x_min + (($last - $x_min) / [$site getWidth]) * [$site getWidth]}]
                lappend places $last
            }
            set last $x
        }
        foreach x $places {
            set inst [odb::dbInst_create $block $master "TAP_MENDED_$added"]
            $inst setOrient $orient
            $inst setLocation $x $y_min
            $inst setPlacementStatus FIRM
            incr added
        }
    }
    puts "Taps: $restored row pieces restored, $added taps added"
}
