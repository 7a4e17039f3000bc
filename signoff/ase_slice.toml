# ============================================================================
# ase_slice.toml
# Sign-off configuration of the slice
# ============================================================================
include = "signoff/ase_slice.limits.toml"
design  = "designs/ase_slice.json"

# Port budgets of the slice: 0.80 ns each way, 64% of the period, so that
# the top keeps room for the spine wire and a clamp or decode. The slice
# clock comes from the top's clock gate.
[[timing.port]]
name   = "clk_core"
driver = "ICGx1_ASAP7_75t_L"

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Memories, with the project's own models
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Modes: functional, and scan shift with scan_en held
[[mode]]
name = "func"
sdc  = ["constraints/ase_slice.func.sdc", "constraints/ase_slice.scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ase_slice.shift.sdc", "constraints/ase_slice.scan.sdc", "constraints/ase_slice.shift_enable.sdc"]
