# ============================================================================
# ase_top.scan_held.sdc
# Scan enable held low for sign-off functional modes
# ============================================================================

# Functional and sleep modes hold scan_en at 0, which is valid because
# functional use requires scan_en at 0 (Integration Notes, section 8). The
# flow reads its constraints without this file, as it does without the
# shift-mode one.
set_case_analysis 0 [get_ports scan_en]
