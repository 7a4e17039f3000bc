# ============================================================================
# post_cts.tcl
# Session setup for the stages from the clock tree on
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um, while the clock layers
# have about 19. Clock nets are estimated on M5 instead.
proc set_flow_wire_rc {} {
  global level platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5

  # The platform gives M8 and M9 no resistance, which stops the power grid
  # analysis. The values are those of the extraction rules.
  if {$level eq "ase_top"} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
  }
}

# ----------------------------------------------------------------------------
# Stage start
# ----------------------------------------------------------------------------
# Port delays are measured against the built tree, so the constraints are
# read once, after the parasitics are in place. OpenSTA cannot replace an
# input delay with a reference pin, so a second read in one session fails.
proc load_clocked_database {database {corners {slow SS fast FF}}} {
  global build_dir
  read_corner_libraries $corners
  read_db $build_dir/$database
  set_flow_wire_rc
  set_flow_dont_use
}

proc read_clocked_constraints {} {
  set ::clock_tree_built 1
  foreach file $::env(FLOW_SDC) {
    read_sdc $file
  }
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------
proc report_stage_cells {stage} {
  global report_dir
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cells      0
  set slvt       0
  set clock      0
  set cell_area  0.0
  set fixed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      set fixed_area [expr {$fixed_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
    if {[regexp {(^|/)(clkbuf|clkload)} [$inst getName]]} {
      incr clock
    }
  }
  set core      [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  puts [format "flow: %s cells %d, clock buffers %d, cell area %.1f um2, SLVT %d (%.1f%%), utilization %.1f%%" \
    $stage $cells $clock $cell_area $slvt [expr {100.0 * $slvt / $cells}] \
    [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]
  report_cell_usage -file $report_dir/$stage.cells.rpt
}

# ----------------------------------------------------------------------------
# Clock tree figures
# ----------------------------------------------------------------------------
proc report_stage_clocks {stage} {
  global report_dir
  set file $report_dir/$stage.clocks.rpt
  report_clock_latency -include_internal_latency -digits 1 > $file
  report_clock_skew -setup -include_internal_latency -digits 1 >> $file
  report_clock_skew -hold -include_internal_latency -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
