# ============================================================================
# 6_detail_place.tcl
# Detailed placement and the placement timing report
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 5_global_place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Repair buffers join no fence, so one that the resizer put inside a fence
# may have to travel across it to a legal site.
detailed_placement -max_displacement {2000 400}

# ----------------------------------------------------------------------------
# Repair after legalization
# ----------------------------------------------------------------------------
# Cells moved out of the fences can leave long wires behind, so slew and
# setup are repaired once more on the legal placement.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
check_slice_outputs 6_detail_place

# ----------------------------------------------------------------------------
# Timing at SS
# ----------------------------------------------------------------------------
# The constraints carry the 5% derates and the uncertainty. Clocks are ideal
# until the tree is built.
estimate_parasitics -placement
report_stage_timing 6_detail_place

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------
set cells      0
set slvt       0
set cell_area  0.0
set macro_area 0.0
set tap_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "flow: 6_detail_place cells %d, cell area %.1f um2, SLVT %d (%.1f%%), utilization %.1f%%" \
  $cells $cell_area $slvt [expr {100.0 * $slvt / $cells}] \
  [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
report_cell_usage -file $report_dir/6_detail_place.cells.rpt

save_stage 6_detail_place.odb
write_def $build_dir/6_detail_place.def
