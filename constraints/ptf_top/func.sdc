# ==========================================================================
# func.sdc  Top constraints, functional mode
# ==========================================================================

set core_period  888.9
set ring_period  20000
set scan_enable  0
set test_enable  0
set scan_budget  100

source [file join [file dirname [info script]] ptf_top.sdc]
