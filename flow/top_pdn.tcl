# ==========================================================================
# top_pdn.tcl  Top power grid, M1 to M7
# ==========================================================================

source $::env(FLOW_DIR)/lib/setup.tcl
load_stage $build_dir/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Channel and strip grid
# --------------------------------------------------------------------------

# M5 and M6 straps stop at the partitions, whose own M6 straps take over
# below the M7 straps. The M7 straps are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $pdn_m5_pitch -offset $pdn_m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pdn_m6_pitch -offset $pdn_m6_offset
add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -spacing $pdn_m7_spacing -pitch $pdn_m7_pitch -offset $pdn_m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 arrays put cuts 34 nm apart, under the deck's 45 nm, so
# the cut pitch is set to the 32 nm cut plus 46 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# --------------------------------------------------------------------------
# Partitions
# --------------------------------------------------------------------------

define_pdn_grid -macro -name partitions -cells $partitions -voltage_domains CORE \
    -halo [list $block_halo_x $block_halo_y $block_halo_x $block_halo_y]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
