# ==========================================================================
# ptf_top.toml  Sign-off configuration of the top level
# ==========================================================================

include = "signoff/ptf_top.limits.toml"
design  = "build/fix1/design.json"

[files]
synth = "build/ptf_top/synth.v"
def   = "build/fix1/ptf_top/final.def"
gds   = "build/fix1/ptf_top/final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ptf_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ptf_top/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/ptf_top/capture.sdc"]

# --------------------------------------------------------------------------
# Partitions and macros
# --------------------------------------------------------------------------

[[macro]]
name = "ptf_bank"
lef  = "build/ptf_bank/views/ptf_bank.lef"
gds  = "build/ptf_bank/final.gds"
lib  = { slow = "build/ptf_bank/views/ptf_bank_SS.lib", typical = "build/ptf_bank/views/ptf_bank_TT.lib", fast = "build/ptf_bank/views/ptf_bank_FF.lib" }

[[macro]]
name = "ptf_merge"
lef  = "build/fix1/ptf_merge/views/ptf_merge.lef"
gds  = "build/fix1/ptf_merge/final.gds"
lib  = { slow = "build/fix1/ptf_merge/views/ptf_merge_SS.lib", typical = "build/fix1/ptf_merge/views/ptf_merge_TT.lib", fast = "build/fix1/ptf_merge/views/ptf_merge_FF.lib" }

# The kit's own model of the register file has the wrong ports
[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset pin, asserted at once and released through the two stages of u_core_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func"]
reason = "ring reset pin, asserted at once and released through the two stages of u_ring_reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift", "capture"]
reason = "in test mode both reset pins bypass their synchronizers and the tester drives them in step with the clocks"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_crossing.request", "u_config_crossing.acknowledge", "u_config_crossing.refresh", "u_status_crossing.request", "u_status_crossing.acknowledge"]
reason = "request, acknowledge and refresh levels of the four-phase handshakes, each through a two-stage ptf_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_config_crossing.shadow", "u_status_crossing.shadow"]
reason = "shadow words held for the whole handshake and captured once, in the cycle after the synchronized request rises"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in[10]", "scan_in[11]", "scan_out[10]", "scan_out[11]"]
stage  = "layout"
reason = "the top's clk and ring_clk chains are stitched after placement, and the partition chains come stitched in their blocks"

# --------------------------------------------------------------------------
# Port budgets in the test modes and port drivers
# --------------------------------------------------------------------------

[[timing.port]]
name      = "hit_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 0.310]
output_ns = [0.0, 0.310]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "time_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 0.360]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "evt_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "ring_in_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 8.0]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift", "capture"]
output_ns = [0.0, 8.0]
load_ff   = 4

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "scan_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "test_mode"
modes     = ["func"]
input_ns  = [0.0, 0.100]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "*"
modes     = ["func"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4
