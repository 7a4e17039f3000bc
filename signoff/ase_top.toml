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

# Modes: functional, slices off, and scan shift with scan_en held
[[mode]]
name = "func"
sdc  = ["constraints/ase_top.func.sdc", "constraints/ase_top.scan.sdc"]

[[mode]]
name = "sleep"
sdc  = ["constraints/ase_top.sleep.sdc", "constraints/ase_top.scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ase_top.shift.sdc", "constraints/ase_top.scan.sdc", "constraints/ase_top.shift_enable.sdc"]
