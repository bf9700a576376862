# ==========================================================================
# ptf_merge_fast.limits.toml  Merge partition limits of the 1.2 GHz grade
# ==========================================================================

kind = "block"
kit = "asap7"
cells = 40000

[[corner]]
name = "SS"
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 2.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline at the specification's utilization, 1.6 to 1 die and 12 um channels
[[goal]]
figure = "die_area_um2"
max = 11600
