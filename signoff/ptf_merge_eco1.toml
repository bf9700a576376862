# ==========================================================================
# ptf_merge_eco1.toml  Sign-off configuration of the merge partition in revision eco1
# ==========================================================================

include = "signoff/ptf_merge.limits.toml"
design  = "build/eco1/designs/ptf_merge.json"

[files]
synth = "build/eco1/ptf_merge/synth.v"
def   = "build/eco1/ptf_merge/final.def"
gds   = "build/eco1/ptf_merge/final.gds"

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
# Late change
# --------------------------------------------------------------------------

# The change is a script on the routed database below, which keeps the
# clock tree, the ports, the pins and the outline.
[frozen]
start  = "build/fix1/ptf_merge/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_trigger.holdoff*", "spare_trigger_18", "spare_trigger_19",
          "trig_count[0]$_SDFF_PP1_", "trig_count[0]$_DFF_P_",
          "trig_count[1]$_SDFF_PP0_", "trig_count[1]$_DFF_P_",
          "trig_count[2]$_SDFF_PP0_", "trig_count[2]$_DFF_P_"]
reason = "the six hold-off flip-flops of ECO 1 join existing leaves of the free clock beside the trigger state, two of them the spare flip-flops spare_trigger_18 and 19, and trig_count[0] to [2] take the names that the revision's synthesis gives them (trig_count[3] keeps its name and stays held)"

[[goal]]
figure = "cells_moved"
max    = 200

# --------------------------------------------------------------------------
# Faults
# --------------------------------------------------------------------------

# A merge whose hold-off ignores a SPARE clear, and runs its 32 batches once
# started, must fail the hold-off run through its placed SPARE rounds.
[[fault]]
patch = "tests/faults/holdoff_ignores_clear_eco1.patch"
fails = "bench:run/test=holdoff"
