# ==========================================================================
# func.sdc  Merge constraints, functional mode
# ==========================================================================

set core_period  888.9
set scan_enable  0
set test_enable  0
set scan_budget  450

source [file join [file dirname [info script]] ptf_merge.sdc]
