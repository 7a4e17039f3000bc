# ============================================================================
# 5_global_place.tcl
# Timing-driven global placement and electrical repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 4_scan.odb

set density [dict get {ase_slice 0.60 ase_top 0.50} $level]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1

# The top moves its clamps to the slice pins before repair
if {$level eq "ase_top"} {
  source [file join [file dirname [info script]] top 5_clamps.tcl]
}

estimate_parasitics -placement
report_stage_timing 5_global_place_initial

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# SLVT stays out of repair_design, so that only setup repair spends it.
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_flow_dont_use
repair_timing -setup -setup_margin 0 -repair_tns 100
estimate_parasitics -placement

report_stage_timing 5_global_place

save_stage 5_global_place.odb
