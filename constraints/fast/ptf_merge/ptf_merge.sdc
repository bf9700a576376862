# ==========================================================================
# ptf_merge.sdc  Merge timing common to every mode, 1.2 GHz grade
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

# The event SRAMs have a typical view alone, so they take 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# --------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the merge registers
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Survivors from the top register
set_input_delay  {*}$core -max 480 [get_ports {surv_valid surv_addr surv_ts}]
set_input_delay  {*}$core -min   0 [get_ports {surv_valid surv_addr surv_ts}]

# Time base
set_input_delay  {*}$core -max 480 [get_ports time_count]
set_input_delay  {*}$core -min   0 [get_ports time_count]

# Event link, which reaches the die edge through a port buffer
set_output_delay {*}$core -max 530 [get_ports {evt_valid evt_data}]
set_output_delay {*}$core -min -15 [get_ports {evt_valid evt_data}]

# evt_ready enables the link register and the queue read without a register
# of its own, so its path inside the merge has 330 ps.
set_input_delay  {*}$core -max 530 [get_ports evt_ready]
set_input_delay  {*}$core -min -15 [get_ports evt_ready]

# Configuration, status and reset from and to top registers
set_input_delay  {*}$core -max 480 [get_ports {rst_n cfg_trig_n cfg_window cfg_close cfg_spare}]
set_input_delay  {*}$core -min   0 [get_ports {rst_n cfg_trig_n cfg_window cfg_close cfg_spare}]
set_output_delay {*}$core -max 480 [get_ports {sts_sent sts_dropped sts_spare}]
set_output_delay {*}$core -min -30 [get_ports {sts_sent sts_dropped sts_spare}]

# Scan and test pins
set_input_delay  {*}$core -max $scan_budget [get_ports {scan_in scan_en test_mode}]
set_input_delay  {*}$core -min         -15 [get_ports {scan_in scan_en test_mode}]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out]
set_output_delay {*}$core -min         -15 [get_ports scan_out]
