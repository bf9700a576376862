# ==========================================================================
# func.sdc  Bank constraints, functional mode of the 1.2 GHz grade
# ==========================================================================

set core_period  833.3
set scan_enable  0
set test_enable  0
set scan_budget  450

source [file join [file dirname [info script]] ptf_bank.sdc]
