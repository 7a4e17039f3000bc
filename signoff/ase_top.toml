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
