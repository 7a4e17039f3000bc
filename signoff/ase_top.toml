# ============================================================================
# ase_top.toml
# Sign-off configuration of the top level
# ============================================================================
include = "signoff/ase_top.limits.toml"
design  = "designs/ase_top.json"

# Memories, with the project's own models
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# The hardened slice, by the abstract of its placed database. The views
# are built by the flow (make slice-abstract) and are not committed.
[[macro]]
name = "ase_slice"
lef  = "build/flow/slice/ase_slice.lef"
lib  = { slow = "build/flow/slice/ase_slice_slow.lib", typical = "build/flow/slice/ase_slice_typical.lib", fast = "build/flow/slice/ase_slice_fast.lib" }

# The stream and DMA ports keep the specification's budgets in shift mode
[[timing.port]]
name      = "op_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.56]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "rsp_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.56]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "dma_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Ports that the specification's limits leave to the project: the power
# handshake output on the north edge keeps the stream ports' budget, and
# the south-edge scan ports take 100 ps, so that the spine keeps 700 ps to
# meet the slices' own 800 ps budget for scan_en and scan_in.
[[timing.port]]
name      = "pm_*"
output_ns = [0.0, 0.56]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name   = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "rst_*"
driver = "BUFx2_ASAP7_75t_R"

# Modes: functional, slices off, and scan shift with scan_en held
[[mode]]
name = "func"
sdc  = ["constraints/ase_top.func.sdc", "constraints/ase_top.scan.sdc", "constraints/ase_top.scan_held.sdc"]

[[mode]]
name = "sleep"
sdc  = ["constraints/ase_top.sleep.sdc", "constraints/ase_top.scan.sdc", "constraints/ase_top.scan_held.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ase_top.shift.sdc", "constraints/ase_top.scan.sdc", "constraints/ase_top.shift_enable.sdc"]

# Code that no input reaches
[[coverage.exclude]]
module = "ase_power_seq"
text   = ["default: begin"]
reason = "the state register holds only the six codes of power_state_t after reset, so the arm for codes 6 and 7 is never taken"
