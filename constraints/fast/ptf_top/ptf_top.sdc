# ==========================================================================
# ptf_top.sdc  Top timing common to every mode, 1.2 GHz grade
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold   8 [get_clocks {clk ring_clk}]

# --------------------------------------------------------------------------
# Mode pins
# --------------------------------------------------------------------------

# Scan enable and test mode are fixed in each mode to time its own paths
set_case_analysis $scan_enable [get_ports scan_en]
set_case_analysis $test_enable [get_ports test_mode]

# --------------------------------------------------------------------------
# Environment
# --------------------------------------------------------------------------

set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# --------------------------------------------------------------------------
# clk ports, from the mean arrival at the top clk registers
# --------------------------------------------------------------------------

# Hit lanes, straight to the bank input registers
set_input_delay  {*}$core -max 310 [get_ports {hit_*_valid hit_*_data}]
set_input_delay  {*}$core -min   0 [get_ports {hit_*_valid hit_*_data}]
set_output_delay {*}$core -max 310 [get_ports hit_*_ready]
set_output_delay {*}$core -min   0 [get_ports hit_*_ready]

# Time base load
set_input_delay  {*}$core -max 360 [get_ports {time_load time_value}]
set_input_delay  {*}$core -min   0 [get_ports {time_load time_value}]

# Event link
set_output_delay {*}$core -max 450 [get_ports {evt_valid evt_data}]
set_output_delay {*}$core -min   0 [get_ports {evt_valid evt_data}]
set_input_delay  {*}$core -max 450 [get_ports evt_ready]
set_input_delay  {*}$core -min   0 [get_ports evt_ready]

# Scan chains 0 to 10 and the test pins
set_input_delay  {*}$core -max $scan_budget [get_ports {scan_in[10:0] scan_en test_mode}]
set_input_delay  {*}$core -min           0 [get_ports {scan_in[10:0] scan_en test_mode}]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out[10:0]]
set_output_delay {*}$core -min           0 [get_ports scan_out[10:0]]

# --------------------------------------------------------------------------
# ring_clk ports, from the mean arrival at the ring registers
# --------------------------------------------------------------------------

set_input_delay  {*}$ring -max 8000 [get_ports {ring_in_valid ring_in_data}]
set_input_delay  {*}$ring -min    0 [get_ports {ring_in_valid ring_in_data}]
set_output_delay {*}$ring -max 8000 [get_ports {ring_out_valid ring_out_data}]
set_output_delay {*}$ring -min    0 [get_ports {ring_out_valid ring_out_data}]

# Scan chain 11 holds the ring registers, so its ends are moved to ring_clk
set_input_delay  {*}$ring -max $scan_budget [get_ports scan_in[11]]
set_input_delay  {*}$ring -min           0 [get_ports scan_in[11]]
set_output_delay {*}$ring -max $scan_budget [get_ports scan_out[11]]
set_output_delay {*}$ring -min           0 [get_ports scan_out[11]]

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------

set crossing_bound 833.3

if {$test_enable} {
  # The synchronizers are bypassed and the tester drives both resets in step
  set_input_delay {*}$core -max $scan_budget [get_ports rst_n]
  set_input_delay {*}$core -min           0 [get_ports rst_n]
  set_input_delay {*}$ring -max $scan_budget [get_ports ring_rst_n]
  set_input_delay {*}$ring -min           0 [get_ports ring_rst_n]
} else {
  # rst_n has no phase to clk and meets only its synchronizer here. The
  # assertion must still reach both stages within one core cycle.
  set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_n]
  # Release is timed by the second synchronizer stage, so the pin has no hold
  set_false_path -hold -from [get_ports rst_n]

  # ring_rst_n has no phase to ring_clk, and takes the same bound as rst_n
  set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports ring_rst_n]
  # Release is timed by the second synchronizer stage, so the pin has no hold
  set_false_path -hold -from [get_ports ring_rst_n]
}

# --------------------------------------------------------------------------
# Crossings between clk and ring_clk
# --------------------------------------------------------------------------

# Both handshake requests and the configuration shadow word reach the core.
# Each level passes a two-stage synchronizer, and the shadow is captured only
# after the synchronized request, so a word that settles within one core cycle
# is stable when taken. The bound stays in the test modes with the layout.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks clk]
# Acknowledge and refresh levels and the status shadow word return to the
# ring in the same way, under the same bound
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks ring_clk]

# Hold has no meaning between unrelated clocks, and the bound above remains
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold has no meaning between unrelated clocks, and the bound above remains
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
