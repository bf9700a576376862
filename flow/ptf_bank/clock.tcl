# ==========================================================================
# clock.tcl  ptf_bank clock tree and repair settings
# ==========================================================================

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------

set clock_root_buffer      BUFx16f_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size     24
set clock_cluster_diameter 30
set clock_wire_layer       M5
set clock_routing_layers   M4-M6
set macro_clock_buffer     BUFx16f_ASAP7_75t_L
set macro_clock_pins       {rclk wclk}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

set setup_margin           10
set hold_margin            10
