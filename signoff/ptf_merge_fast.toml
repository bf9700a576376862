# ==========================================================================
# ptf_merge_fast.toml  Sign-off configuration of the merge partition in the 1.2 GHz grade
# ==========================================================================

include = "signoff/ptf_merge_fast.limits.toml"
design  = "build/fast/designs/ptf_merge.json"

[files]
synth = "build/fast/ptf_merge/synth.v"
def   = "build/fast/ptf_merge/final.def"
gds   = "build/fast/ptf_merge/final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fast/ptf_merge/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fast/ptf_merge/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/fast/ptf_merge/capture.sdc"]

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
# Drop-in for revision eco2
# --------------------------------------------------------------------------

# The grade is laid out again from RTL, but it replaces the eco2 merge in
# place: the ports, the pin shapes, their order on each edge and the outline
# must be those of the eco2 layout below.
[frozen]
start  = "build/eco1/ptf_merge/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.2 GHz grade is a drop-in for revision eco2, with the same pins and outline"

# --------------------------------------------------------------------------
# Faults
# --------------------------------------------------------------------------

# A merge whose hold-off ignores a SPARE clear, and runs its 32 batches once
# started, must fail the hold-off run through its placed SPARE rounds.
[[fault]]
patch = "tests/faults/holdoff_ignores_clear_fast.patch"
fails = "bench:run/test=holdoff"
