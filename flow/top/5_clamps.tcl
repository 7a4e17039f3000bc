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

# Gates at the slice pins
foreach pin [slice_output_pins] {
  set slice     [$pin getInst]
  set slice_box [$slice getBBox]
  lassign [$pin getAvgXY] found x y
  foreach iterm [[$pin getNet] getITerms] {
    if {$iterm eq $pin} {
      continue
    }
    set gate [$iterm getInst]
    if {[$slice getOrient] eq "MX"} {
      set y [expr {[$slice_box yMax] + $gap}]
    } else {
      set y [expr {[$slice_box yMin] - $gap - [[$gate getMaster] getHeight]}]
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set placed($gate) 1
  }
}

# Enable buffers among their gates
set clamp_cells {}
foreach inst [$block getInsts] {
  if {[string match {*u_clamp/*} [$inst getName]]} {
    lappend clamp_cells $inst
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
