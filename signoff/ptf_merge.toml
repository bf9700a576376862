# ==========================================================================
# ptf_merge.toml  Sign-off configuration of the merge partition
# ==========================================================================

include = "signoff/ptf_merge.limits.toml"
design  = "build/fix1/designs/ptf_merge.json"

[files]
synth = "build/fix1/ptf_merge/synth.v"
def   = "build/fix1/ptf_merge/final.def"
gds   = "build/fix1/ptf_merge/final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ptf_merge/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ptf_merge/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/ptf_merge/capture.sdc"]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# The bench builds the whole top, so the banks' SRAM needs its model too.
[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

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

[[allow]]
what   = "unread_input"
names  = ["cfg_spare"]
reason = "the spare configuration bit is wired now and read by the event hold-off of the first late change"

[[allow]]
what   = "constant_output"
names  = ["sts_spare"]
reason = "the spare status bit stays low until the first late change drives it"

# --------------------------------------------------------------------------
# Port budgets, derived from the top budgets in doc/timing_budget.rst
# --------------------------------------------------------------------------

[[timing.port]]
name      = "surv_*"
input_ns  = [0.0, 0.480]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "time_count"
input_ns  = [0.0, 0.480]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "evt_*"
input_ns  = [-0.015, 0.530]
output_ns = [-0.015, 0.530]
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
# Fix 1 on the routed base
# --------------------------------------------------------------------------

[frozen]
start  = "build/ptf_merge/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_trigger.held_age*", "u_trigger.first_late*"]
reason = "the nine flip-flops of fix 1, the held first's age count and late flag, join an existing leaf of the free clock beside the trigger state"

[[goal]]
figure = "cells_moved"
max    = 200

# A merge whose late flag is never set reads a photon that comes 2**15
# units or more after a long-held first as earlier than it, and must fail
# the wide-window cases of the trigger run.
[[fault]]
patch = "tests/faults/late_reading_off_fix1.patch"
fails = "bench:run/test=trigger"
