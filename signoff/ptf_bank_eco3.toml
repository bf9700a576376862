# ==========================================================================
# ptf_bank_eco3.toml  Sign-off configuration of the bank partition in revision eco3
# ==========================================================================

include = "signoff/ptf_bank.limits.toml"
design  = "build/eco3/designs/ptf_bank.json"

[files]
synth = "build/eco3/ptf_bank/synth.v"
def   = "build/eco3/ptf_bank/final.def"
gds   = "build/eco3/ptf_bank/final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ptf_bank/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ptf_bank/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/ptf_bank/capture.sdc"]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# The kit's own model of the register file has the wrong ports
[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# The bench builds the whole top, so the merge's SRAM needs its model too.
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and the two chains stitched after placement"

# --------------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "every level has the same test pins, and only the top reads test_mode, to bypass its reset synchronizers"

# --------------------------------------------------------------------------
# Port budgets, derived from the top budgets in doc/timing_budget.rst
# --------------------------------------------------------------------------

[[timing.port]]
name      = "hit_*"
input_ns  = [-0.015, 0.390]
output_ns = [-0.015, 0.390]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "edge_*_out"
output_ns = [-0.030, 0.490]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "edge_*_in"
input_ns  = [-0.030, 0.490]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "surv_*"
output_ns = [-0.030, 0.480]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "cfg_*"
input_ns  = [0.0, 0.480]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "sts_*"
output_ns = [-0.030, 0.480]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 0.480]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [-0.015, 0.450]
output_ns = [-0.015, 0.450]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "scan_*"
modes     = ["shift", "capture"]
input_ns  = [-0.015, 3.350]
output_ns = [-0.015, 3.350]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "test_mode"
modes     = ["func"]
input_ns  = [-0.015, 0.450]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "test_mode"
modes     = ["shift", "capture"]
input_ns  = [-0.015, 3.350]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# --------------------------------------------------------------------------
# Late change
# --------------------------------------------------------------------------

# The change is a metal-only script on the routed eco2 bank: spare gates
# are wired in and the changed nets routed, with every cell in place.
[frozen]
start  = "build/eco2/ptf_bank/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "eco3 limits the threshold with 13 of the bank's spare gates, and changes only the metal and via layers of the eco2 bank"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# --------------------------------------------------------------------------
# Faults
# --------------------------------------------------------------------------

# A bank whose threshold is not limited behaves as eco2 and must fail the
# threshold-limit run.
[[fault]]
patch = "tests/faults/threshold_unlimited_eco3.patch"
fails = "bench:run/test=threshold_limit"
