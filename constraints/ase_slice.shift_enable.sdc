# ============================================================================
# ase_slice.shift_enable.sdc
# Scan enable held for sign-off shift mode
# ============================================================================

# Shift mode holds scan_en at 1. The flow reads the shift constraints without
# this file, because OpenSTA passes no clock edge through an ICG whose SE is
# held at 1 and the gated registers would then miss hold repair.
set_case_analysis 1 [get_ports scan_en]
