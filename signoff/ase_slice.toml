# ============================================================================
# ase_slice.toml
# Sign-off configuration of the slice
# ============================================================================
include = "signoff/ase_slice.limits.toml"
design  = "designs/ase_slice.json"

# Memories, with the project's own models
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]
