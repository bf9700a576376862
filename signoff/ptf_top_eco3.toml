# ==========================================================================
# ptf_top_eco3.toml  Sign-off configuration of the top in revision eco3
# ==========================================================================

include = "signoff/ptf_top.limits.toml"
design  = "build/eco3/design.json"

[files]
synth = "build/eco3/ptf_top/synth.v"
def   = "build/eco3/ptf_top/final.def"
gds   = "build/eco3/ptf_top/final.gds"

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
lef  = "build/eco3/ptf_bank/views/ptf_bank.lef"
gds  = "build/eco3/ptf_bank/final.gds"
report = "build/signoff/ptf_bank_eco3/report.json"
lib  = { slow = "build/eco3/ptf_bank/views/ptf_bank_SS.lib", typical = "build/eco3/ptf_bank/views/ptf_bank_TT.lib", fast = "build/eco3/ptf_bank/views/ptf_bank_FF.lib" }

[[macro]]
name = "ptf_merge"
lef  = "build/eco1/ptf_merge/views/ptf_merge.lef"
gds  = "build/eco1/ptf_merge/final.gds"
report = "build/signoff/ptf_merge_eco1/report.json"
lib  = { slow = "build/eco1/ptf_merge/views/ptf_merge_SS.lib", typical = "build/eco1/ptf_merge/views/ptf_merge_TT.lib", fast = "build/eco1/ptf_merge/views/ptf_merge_FF.lib" }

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

# --------------------------------------------------------------------------
# Late change
# --------------------------------------------------------------------------

# eco3 changes only the metal of the bank, so its top is that of eco2 read
# with the eco3 bank views and merged with the eco3 bank GDS. The top's DEF
# equals eco2's byte for byte, which the command does not take as a start,
# so the check starts from eco2's routed netlist, and the layout comparison
# of the two tops is the project's own (make eco3-top-check).
[frozen]
start  = "build/eco2/ptf_top/final.v"
keep   = ["ports", "netlist", "clock_tree"]
reason = "the top of eco3 is the routed eco2 top, and only the bank inside it changes"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# A netlist start gives no placement, so the command counts no moved cells
# here; the own layout comparison counts them (0 moved).
[[goal]]
figure = "cells_resized"
max    = 0
