# ============================================================================
# 11_finish.tcl
# Fill, final checks, extraction and the final timing
# ============================================================================

source [file join [file dirname [info script]] post_cts.tcl]

load_clocked_database 10_eco.odb

set block [ord::get_db_block]
set nets  [dict get {ase_slice {VDD VSS} ase_top {VDD VDDS VSS}} $level]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# The gap beside a cell is filled with a filler of the cell's own Vt, so
# fillers of all three flavors are offered.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect

# ----------------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------------
check_placement -verbose
foreach net $nets {
  check_power_grid -net $net
}
set antennas [check_antennas -report_file $report_dir/11_finish.antenna.rpt]
if {$antennas > 0} {
  error "finish: $antennas antenna violations"
}
if {![design_is_routed]} {
  error "finish: open nets after fill"
}

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
# These are written before extraction, which drops the router's patches.
# The database takes its stage name only once the timing is reported.
write_db $build_dir/11_finish.partial.odb
write_def $build_dir/11_finish.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/11_finish.v

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The platform has one set of extraction rules, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/11_finish.spef

proc read_extracted {} {
  global build_dir
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/11_finish.spef
  }
}

# The loads in the constraints are only timed right once the parasitics
# are read again after them.
read_extracted
read_clocked_constraints
read_extracted
write_sdc -no_timestamp $build_dir/11_finish.sdc

# ----------------------------------------------------------------------------
# Timing at SS and FF
# ----------------------------------------------------------------------------
# The top's figures are read with its port delays widened to sign-off's
# reference register at each corner. The SDC above keeps the constraints'
# own delays.
if {$level eq "ase_top"} {
  source [file join [file dirname [info script]] top port_budgets.tcl]
  port_budgets::widen $report_dir/11_finish.session.sdc
}
report_stage_timing 11_finish
report_stage_clocks 11_finish
report_stage_cells 11_finish

file rename -force $build_dir/11_finish.partial.odb $build_dir/11_finish.odb
