# ==========================================================================
# ptf_bank_eco3.tcl  Threshold limit on the bank's spare gates
# ==========================================================================

source $::env(FLOW_DIR)/lib/corners.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/measure.tcl
source $flow_dir/lib/route.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/eco/patch.tcl
source $flow_dir/eco/report.tcl

set base_dir $::env(ECO_BASE)
file mkdir $build_dir/reports
load_stage $base_dir/final.odb

# --------------------------------------------------------------------------
# Base timing
# --------------------------------------------------------------------------

foreach corner $corners {
    read_spef -corner $corner $base_dir/final.spef
}
set eco_paths {
    threshold {u_threshold.scaled_q* u_threshold.offset_aligned*} {u_threshold.threshold[*]* u_threshold.threshold_changed*}
    compare   {u_threshold.threshold[*]*} {u_neighborhood.g_group*.run_q*}
}
report_timing_only eco_base
eco_report_paths eco_base

# --------------------------------------------------------------------------
# Cells and wires before the change
# --------------------------------------------------------------------------

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

global_route -start_incremental

# --------------------------------------------------------------------------
# Spare gates
# --------------------------------------------------------------------------

# A spare is free while every input sits on the net of its own tie. The
# free spare of a master nearest to a given cell is taken.
set taken {}
set freed_ties {}

proc spare_is_free {spare} {
    foreach iterm [$spare getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![eco_tie_driven [$iterm getNet]]} {
            return 0
        }
    }
    return 1
}

proc take_spare {master near} {
    global taken
    set best ""
    foreach spare [[ord::get_db_block] getInsts] {
        if {![string match spare_threshold_* [$spare getName]] || [[$spare getMaster] getName] ne $master} continue
        if {$spare in $taken || ![spare_is_free $spare]} continue
        set distance [eco_distance $near $spare]
        if {$best eq "" || $distance < $best_distance} {
            set best $spare
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no free spare $master"
    }
    lappend taken $best
    return $best
}

# The spare's own tie stays placed and is only cut from its input net.
proc wire_spare {master near pins} {
    global freed_ties
    set spare [take_spare $master $near]
    $spare setDoNotTouch 0
    set tie_net [[eco_pin $spare [lindex $pins 0]] getNet]
    $tie_net setDoNotTouch 0
    foreach {pin net} $pins {
        eco_attach $spare $pin $net
    }
    set tie [net_driver $tie_net]
    [$tie getInst] setDoNotTouch 0
    lappend freed_ties [$tie getInst]
    puts "ECO: [$spare getName] ($master) takes $pins"
    return $spare
}

# --------------------------------------------------------------------------
# Limit at the threshold register's input
# --------------------------------------------------------------------------

# The eco2 logic keeps driving the wanted threshold W to the change compare,
# and the spare gates drive the register's inputs with min(27, W):
#   D5 = 0, D4 = W4 | W5, D3 = W3 | W5, D2 = W2 & ~W5 & ~(W4 & W3),
#   D1 = W1 | C, D0 = W0 | C, with C = W5 | (W4 & W3 & W2) for W > 27.
# The spares stand about 60 um from the threshold logic, and the compare
# path has too little slack for two such wires, so it keeps W.
set wanted {}
for {set bit 0} {$bit < 6} {incr bit} {
    set register [eco_instance "u_threshold.threshold\[$bit\]\$_DFF_P_"]
    set input [[eco_pin $register D] getNet]
    if {[net_driver $input] eq "NULL"} {
        error "eco: threshold bit $bit has no driver"
    }
    lappend wanted [$input getName]
    if {$bit < 5} {
        eco_attach $register D eco3_threshold_next_$bit
    }
}
lassign $wanted w0 w1 w2 w3 w4 w5

set nand   NAND2x1_ASAP7_75t_R
set nor    NOR2x1_ASAP7_75t_R
set inv    INVx2_ASAP7_75t_R
set buffer BUFx2_ASAP7_75t_R
set ao22   AO22x1_ASAP7_75t_R
set aoi22  AOI22x1_ASAP7_75t_R

# Final gates are taken nearest their registers, the others nearest the
# eco2 logic. W5 reaches the spares once and is buffered there for its
# seven pins, and bit 0, the latest, gets the other buffer.
set logic [[net_driver [$block findNet $w5]] getInst]
for {set bit 0} {$bit < 5} {incr bit} {
    set register_$bit [eco_instance "u_threshold.threshold\[$bit\]\$_DFF_P_"]
}

wire_spare $buffer $register_0 [list A eco3_threshold_bit0 Y eco3_threshold_next_0]
wire_spare $nand   $register_0 [list A eco3_threshold_bit0_n B eco3_threshold_over_n Y eco3_threshold_bit0]
wire_spare $nand   $register_1 [list A eco3_threshold_bit1_n B eco3_threshold_over_n Y eco3_threshold_next_1]
wire_spare $nor    $register_2 [list A eco3_threshold_bit2_n B eco3_threshold_w5 Y eco3_threshold_next_2]
wire_spare $ao22   $register_3 [list A1 $w3 A2 $w3 B1 eco3_threshold_w5 B2 eco3_threshold_w5 Y eco3_threshold_next_3]
wire_spare $ao22   $register_4 [list A1 $w4 A2 $w4 B1 eco3_threshold_w5 B2 eco3_threshold_w5 Y eco3_threshold_next_4]
wire_spare $buffer $logic      [list A $w5 Y eco3_threshold_w5]
wire_spare $aoi22  $logic      [list A1 eco3_threshold_w5 A2 eco3_threshold_w5 B1 eco3_threshold_top B2 $w2 Y eco3_threshold_over_n]
wire_spare $nand   $logic      [list A $w4 B $w3 Y eco3_threshold_top_n]
wire_spare $inv    $logic      [list A eco3_threshold_top_n Y eco3_threshold_top]
wire_spare $nand   $logic      [list A $w2 B eco3_threshold_top_n Y eco3_threshold_bit2_n]
wire_spare $inv    $logic      [list A $w1 Y eco3_threshold_bit1_n]
wire_spare $inv    $logic      [list A $w0 Y eco3_threshold_bit0_n]

# Bit 5 is held low by the tie of a taken spare, the one nearest its
# register. The freed ties keep their nets, now without a load, so that
# every cell stays in the netlist.
set register [eco_instance {u_threshold.threshold[5]$_DFF_P_}]
set best ""
foreach tie $freed_ties {
    set net [[eco_pin $tie L] getNet]
    if {$net eq "NULL" || [$net getITermCount] != 1} {
        error "eco: freed tie [$tie getName] is not alone on its net"
    }
    set distance [eco_distance $register $tie]
    if {$best eq "" || $distance < $best_distance} {
        set best $tie
        set best_distance $distance
    }
}
set low [[eco_pin $best L] getNet]
eco_attach $register D [$low getName]
puts "ECO: [$best getName] holds threshold bit 5 low on [$low getName]"

# --------------------------------------------------------------------------
# Metal only
# --------------------------------------------------------------------------

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed "added $name"
        continue
    }
    lassign [dict get $before $name] location orient master
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        lappend changed "moved $name"
    }
    if {[[$inst getMaster] getName] ne $master} {
        lappend changed "resized $name"
    }
}
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        lappend changed "removed $name"
    }
}
if {[llength $changed]} {
    error "eco: not metal only: [join $changed {, }]"
}

# --------------------------------------------------------------------------
# Incremental route
# --------------------------------------------------------------------------

# Only the nets whose pins changed lose their wires. The router draws them
# from the updated guides and keeps the rest where it can.
set destroyed 0
foreach name [dict keys $eco_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "ECO: wires of $destroyed nets taken out, [dict size $eco_touched] nets touched"

clear_route_markers
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt
set overflow [route_overflow]
if {$overflow > 0} {
    error "eco: $overflow gcell edges over capacity after the incremental route"
}

set drc_report $build_dir/reports/eco_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1

set violations [route_violations $drc_report]
set antennas [check_antennas -report_file $build_dir/reports/eco_route_antennas.rpt]
report_floorplan_figures $build_dir/reports/final.figures
set channel [open $build_dir/reports/final.figures a]
puts $channel "drc $violations"
puts $channel "antennas $antennas"
puts $channel "nets_touched [dict size $eco_touched]"
puts $channel "spares_taken [llength $taken]"
close $channel
if {$violations > 0 || $antennas > 0} {
    save_stage eco_route
    error "eco: $violations route violations and $antennas antenna violations left, see $drc_report"
}

# --------------------------------------------------------------------------
# Spares taken and left
# --------------------------------------------------------------------------

set channel [open $build_dir/reports/spares.txt w]
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_threshold_* [$inst getName]] && ![string match TIELO* [[$inst getMaster] getName]]} {
        lappend spares [$inst getName]
    }
}
foreach spare [lsort -dictionary $spares] {
    set inst [$block findInst $spare]
    set master [[$inst getMaster] getName]
    set use [expr {$inst in $taken ? "taken" : "free"}]
    puts $channel [format "%-20s %-22s %s" $spare $master $use]
}
close $channel

# --------------------------------------------------------------------------
# Database, netlist and timing
# --------------------------------------------------------------------------

check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

save_stage final
set fillers [lmap flavour $place_flavours { string cat FILLER*_ASAP7_75t_$flavour }]
write_verilog -remove_cells [concat $tap_master $fillers] $build_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/final.spef
}
report_clock_skew
report_timing_only final
eco_report_paths final
