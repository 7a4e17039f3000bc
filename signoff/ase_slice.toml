# ============================================================================
# ase_slice.toml
# Sign-off configuration of the slice
# ============================================================================
include = "signoff/ase_slice.limits.toml"
design  = "designs/ase_slice.json"

# A run on an earlier stage's database, to try the configuration before
# routing, sets -D stage=6_detail_place.
[vars]
stage = "11_finish"

[files]
synth = "build/flow/slice/1_synth.v"
odb   = "build/flow/slice/$stage.odb"
gds   = "build/flow/slice/ase_slice.gds"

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

# Memories, with the project's own models. Liberty is a run-time copy of
# the kit's view without its power groups (make sram-views), because the
# estimates of macro_mw already stand for the macros' whole power.
[[macro]]
name  = "fakeram_256x128"
lib   = { typical = "build/sram/fakeram_256x128.lib" }
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
lib   = { typical = "build/sram/fakeram_256x64.lib" }
model = ["sim/fakeram_256x64.v"]

# Modes: functional at all three corners, and scan shift with scan_en held
[[mode]]
name    = "func"
sdc     = ["constraints/ase_slice.func.sdc", "constraints/ase_slice.scan.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name    = "shift"
sdc     = ["constraints/ase_slice.shift.sdc", "constraints/ase_slice.scan.sdc", "constraints/ase_slice.shift_enable.sdc"]
corners = ["SS", "FF"]

# Scan added by the flow
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after synthesis, and the chain stitching connects scan_in and drives scan_out, which the RTL ties low"

# Power on the testbench's peak workload. The supply comes in only on the
# M6 pins, where the top's M7 straps land, so the drop is taken from those
# pins and no source points are given.
[power]
workload = "test=workload"
