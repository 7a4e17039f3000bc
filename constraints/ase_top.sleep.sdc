# ============================================================================
# ase_top.sleep.sdc
# Top-level constraints, slices powered off
# ============================================================================

source [file join [file dirname [info script]] ase_top.func.sdc]

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# With VDDS cut the slices drive nothing. Every arc of the slice instances is
# removed, so that no top register is timed from an unpowered slice, while the
# clamps and their isolation enable stay timed in the top. The checks at the
# slice inputs go with the other arcs, so paths into the slices are not timed
# in this mode. An unpowered slice captures nothing, and the func mode times
# the same paths. The enables that stop the slices are register outputs, which
# case analysis could only hold by naming synthesized cells. The four-state
# power bench makes every slice output unknown while VDDS is cut, and fails if
# a top register or control output then becomes unknown.
set_disable_timing [get_cells {g_slice*.u_slice}]
