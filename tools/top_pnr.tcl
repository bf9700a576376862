# ==========================================================================
# top_pnr.tcl  Layout tool settings for the top back end
# ==========================================================================

# No crosstalk cures on nets into or over the partitions
set_signoff_parts -noise_cures 0

# Estimates that foretell the extraction of the routed layout. Without the
# rules, global routes put the top's registers 79 ps later at SS than the
# extracted layout did, and the partition clocks were balanced to that.
set_extraction_rules_file $::platform_dir/rcx_patterns.rules
