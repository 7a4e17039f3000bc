# ============================================================================
# 5_clamps.tcl
# Clamp gates moved next to their slice pins
# ============================================================================

# The clamps have no fence, and the placer pulls them toward the response
# buffers in the spine's middle. Each clamp gate is moved next to the slice
# output pin that it reads, 2 um into the spine, so that the unclamped net
# stays at the slice's own edge. Gates that read no slice output (enable
# buffers) go to the middle of the gates that they drive. The next stage
# legalizes them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set gap   [expr {round(2.0 * $dbu)}]
set clamp_cells {}
foreach inst [$block getInsts] {
  if {[string match {*u_clamp/*} [$inst getName]]} {
    lappend clamp_cells $inst
  }
}

# Timing-driven placement keeps the buffers that it inserts, so a clamp gate
# can read its slice output through a few buffers. Those buffers move with
# the gate.
proc slice_output {net depth} {
  global path_buffers
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      continue
    }
    set driver [$pin getInst]
    if {[[$driver getMaster] isBlock]} {
      return $pin
    }
    set input [$driver findITerm A]
    if {$depth < 4 && [string match BUF* [[$driver getMaster] getName]]
        && $input ne "NULL" && [$input getNet] ne "NULL"} {
      lappend path_buffers $driver
      return [slice_output [$input getNet] [expr {$depth + 1}]]
    }
  }
  return ""
}

foreach inst $clamp_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set path_buffers {}
    set pin [slice_output [$iterm getNet] 0]
    if {$pin eq ""} {
      continue
    }
    set slice [$pin getInst]
    lassign [$pin getAvgXY] found x y
    set slice_box [$slice getBBox]
    if {[$slice getOrient] eq "MX"} {
      set y [expr {[$slice_box yMax] + $gap}]
    } else {
      set y [expr {[$slice_box yMin] - $gap - [[$inst getMaster] getHeight]}]
    }
    foreach cell [concat [list $inst] $path_buffers] {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      set placed($cell) 1
    }
    break
  }
}

set moved [array size placed]
foreach inst $clamp_cells {
  if {[info exists placed($inst)]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {[info exists placed([$sink getInst])]} {
        lassign [[$sink getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] > 0} {
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    incr moved
  }
}
puts "flow: clamps [llength $clamp_cells] cells, $moved moved to their slice pins"
