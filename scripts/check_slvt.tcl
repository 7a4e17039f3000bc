# ============================================================================
# check_slvt.tcl
# SLVT share of the cells of a final database
# ============================================================================

# Run as: FLOW_LEVEL=ase_slice CHECK_DATABASE=file.odb openroad -exit check_slvt.tcl
# A share above the limit, an unknown cell, a missing file or a Tcl error
# ends with a non-zero exit.

set limit_pct 28.0

if {[catch {
  set level    $::env(FLOW_LEVEL)
  set database $::env(CHECK_DATABASE)
  if {![file exists $database]} {
    error "no database $database"
  }
  read_db $database
  set block [ord::get_db_block]

  # --------------------------------------------------------------------------
  # Cells by threshold voltage
  # --------------------------------------------------------------------------
  # Taps, fill and decap carry no logic and are left out of the count, as
  # are the macros.
  set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
  set counts [dict create L 0 R 0 SL 0]
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [$master getType] in $physical_types
        || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
      lappend unknown $name
      continue
    }
    dict incr counts $flavor
  }
  if {[llength $unknown] > 0} {
    error "cells of no known flavor: [lsort -unique $unknown]"
  }

  # --------------------------------------------------------------------------
  # Share
  # --------------------------------------------------------------------------
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  if {$total == 0} {
    error "no standard cells in $database"
  }
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  puts [format "slvt: %s %d cells, LVT %d, RVT %d, SLVT %d" $level $total \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
  if {$share > $limit_pct} {
    puts [format "slvt: FAIL %s SLVT share %.1f%%, limit %.1f%%" $level $share $limit_pct]
    exit 1
  }
  puts [format "slvt: pass %s SLVT share %.1f%%, limit %.1f%%" $level $share $limit_pct]
} message]} {
  puts "slvt: FAIL $message"
  exit 1
}
