# ==========================================================================
# ptf_bank.sdc  Bank timing common to every mode, 1.2 GHz grade
# ==========================================================================

# --------------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------------

create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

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

# The register files have a typical view alone, so they take 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# --------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the bank registers
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Hit lanes
set_input_delay  {*}$core -max 390 [get_ports {hit_valid hit_data}]
set_input_delay  {*}$core -min -15 [get_ports {hit_valid hit_data}]
set_output_delay {*}$core -max 390 [get_ports hit_ready]
set_output_delay {*}$core -min -15 [get_ports hit_ready]

# Edge counts to and from the neighbor banks. Two banks can sit 30 ps on
# either side of the top's mean clock, so each end keeps 30 ps of hold margin.
# The two ends share 833.3 + 30 + 2 x 30 ps, 462 ps each.
set_output_delay {*}$core -max 462 [get_ports {edge_east_out edge_south_out edge_corner_out}]
set_output_delay {*}$core -min -30 [get_ports {edge_east_out edge_south_out edge_corner_out}]
set_input_delay  {*}$core -max 462 [get_ports {edge_east_in edge_south_in edge_corner_in}]
set_input_delay  {*}$core -min -30 [get_ports {edge_east_in edge_south_in edge_corner_in}]

# Survivors to the top register
set_output_delay {*}$core -max 480 [get_ports {surv_valid surv_addr surv_ts}]
set_output_delay {*}$core -min -30 [get_ports {surv_valid surv_addr surv_ts}]

# Configuration, status and reset from and to top registers
set_input_delay  {*}$core -max 480 [get_ports {rst_n cfg_enable cfg_thr_offset cfg_thr_gain cfg_mask_limit}]
set_input_delay  {*}$core -min   0 [get_ports {rst_n cfg_enable cfg_thr_offset cfg_thr_gain cfg_mask_limit}]
set_output_delay {*}$core -max 480 [get_ports {sts_threshold sts_mask}]
set_output_delay {*}$core -min -30 [get_ports {sts_threshold sts_mask}]

# Scan and test pins
set_input_delay  {*}$core -max $scan_budget [get_ports {scan_in scan_en test_mode}]
set_input_delay  {*}$core -min         -15 [get_ports {scan_in scan_en test_mode}]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out]
set_output_delay {*}$core -min         -15 [get_ports scan_out]
