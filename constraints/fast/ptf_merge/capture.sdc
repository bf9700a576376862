# ==========================================================================
# capture.sdc  Merge constraints, scan capture mode, 1.2 GHz grade
# ==========================================================================

set core_period  10000
set scan_enable  0
set test_enable  1
set scan_budget  3350

source [file join [file dirname [info script]] ptf_merge.sdc]
