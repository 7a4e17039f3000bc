# ============================================================================
# 10_eco.tcl
# Slew, hold and setup repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] post_cts.tcl]

set top_layer   [dict get {ase_slice M6 ase_top M7} $level]
set input_spef  $build_dir/10_eco_input.spef
set output_spef $build_dir/10_eco.spef

# The platform has one set of extraction rules, which serves every corner.
proc extract_routes {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}

proc read_extracted {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# ----------------------------------------------------------------------------
# Extraction of the routed database
# ----------------------------------------------------------------------------
# Extraction rewrites the wires that it reads and drops the router's
# patches. The routed database is therefore extracted in a session of its
# own (FLOW_ECO_STEP = extract), and the repair session only reads the SPEF.
if {[info exists ::env(FLOW_ECO_STEP)] && $::env(FLOW_ECO_STEP) eq "extract"} {
  read_db $build_dir/10_detail_route.odb
  extract_routes $input_spef
  puts "flow: 10_eco extracted 10_detail_route.odb"
  exit
}

# ----------------------------------------------------------------------------
# Slew and capacitance figures
# ----------------------------------------------------------------------------
# Counts the violating pins of one scene and finds its worst slew. A report
# that cannot be read stops the stage.
proc read_check_lines {file} {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set rows {}
  set section ""
  foreach line $lines {
    if {$line in {{max slew} {max capacitance}}} {
      set section $line
    } elseif {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((VIOLATED|MET)\)$} $line -> pin limit value slack verdict]} {
      lappend rows [list $section $pin $limit $value $verdict]
    } elseif {$line ne "" && ![regexp {^(Pin\s+Limit|-+$)} $line]} {
      error "eco: unread line in $file: $line"
    }
  }
  return $rows
}

proc electrical_figures {stage scene} {
  global report_dir
  set file $report_dir/$stage.$scene.electrical.rpt
  report_check_types -scenes $scene -max_slew -max_capacitance -violators \
    -max_count 100000 -no_line_splits > $file
  set slew 0
  set cap  0
  foreach row [read_check_lines $file] {
    lassign $row section pin limit value verdict
    if {$verdict eq "VIOLATED" && $section eq "max slew"} {
      incr slew
    } elseif {$verdict eq "VIOLATED" && $section eq "max capacitance"} {
      incr cap
    }
  }

  set file $report_dir/$stage.$scene.slew.rpt
  report_check_types -scenes $scene -max_slew -no_line_splits > $file
  set rows [read_check_lines $file]
  if {[llength $rows] != 1} {
    error "eco: no worst slew in $file"
  }
  lassign [lindex $rows 0] section pin limit value verdict
  return [list $slew $cap $value $limit $pin]
}

proc report_electrical {stage label} {
  set total 0
  foreach scene {slow fast} {
    lassign [electrical_figures $stage $scene] slew cap worst limit pin
    puts [format "flow: 10_eco %s %s slew violators %d, capacitance violators %d, worst slew %.1f ps (%s, limit %.1f)" \
      $label $scene $slew $cap $worst $pin $limit]
    incr total [expr {$slew + $cap}]
  }
  return $total
}

# ----------------------------------------------------------------------------
# Timing on the extracted routes
# ----------------------------------------------------------------------------
load_clocked_database 10_detail_route.odb

# The extracted parasitics are read over placement estimates. The resizer
# then re-estimates only the nets that it changes, which it would otherwise
# time without any wire and so miss the hold paths that it speeds up.
estimate_parasitics -placement

# The loads in the constraints are only timed right once the parasitics
# are read again after them.
read_extracted $input_spef
read_clocked_constraints
read_extracted $input_spef

report_electrical 10_eco_before before
puts "flow: 10_eco before setup [worst_slack -path_delay max -scenes slow] ps, hold [worst_slack -path_delay min -scenes fast] ps"

# ----------------------------------------------------------------------------
# Threshold-voltage swaps
# ----------------------------------------------------------------------------
# A swap keeps every wire (vt_swap.tcl), so what the swaps repair needs no
# routing. Slew is taken to 3% under the limit, since the routes and
# their parasitics stay as extracted. Hold is taken to the ECO's 6 ps, and
# setup to 10 ps, which covers a difference between this extraction and
# the sign-off's. Only what the swaps leave goes on to the resizer and the
# router below.
source [file join [file dirname [info script]] vt_swap.tcl]

# The clk_dma groups are trimmed to 20 ps of their clock's mean first, so
# that the swaps below see the final clock. Each register's own spread in
# its group (up to 20 ps in stage 2) stays within the 50 ps allowed at the
# port registers. The port delays are then widened to sign-off's reference
# register at each corner (port_budgets.tcl).
if {$level eq "ase_top"} {
  source [file join [file dirname [info script]] top clock_trim.tcl]
  source [file join [file dirname [info script]] top long_wires.tcl]
  source [file join [file dirname [info script]] top port_budgets.tcl]
  clock_trim::trim [dict get [load_clock_groups] clk_dma] 20.0 100
  port_budgets::widen $report_dir/10_eco.session.sdc
  puts "flow: 10_eco widened budgets setup [worst_slack -path_delay max -scenes slow] ps, hold [worst_slack -path_delay min -scenes fast] ps"
}

set eco_hold_margin  6.0
set eco_setup_margin 10.0
lassign [lindex [read_check_lines $report_dir/10_eco_before.slow.slew.rpt] 0] section pin slew_limit
set slew_target [expr {0.97 * $slew_limit}]
set slew_pins {}
foreach scene {slow fast} {
  foreach row [read_check_lines $report_dir/10_eco_before.$scene.electrical.rpt] {
    lassign $row section pin limit value verdict
    if {$section eq "max slew" && $verdict eq "VIOLATED"} {
      lappend slew_pins $pin
    }
  }
}
lassign [vt_swap::repair hold $eco_hold_margin $eco_setup_margin $slew_target 2000] swaps counts
puts "flow: 10_eco hold swaps $swaps ($counts)"
lassign [vt_swap::repair_slew [lsort -unique $slew_pins] $slew_target $eco_hold_margin] swaps counts
puts "flow: 10_eco slew swaps $swaps ($counts)"
lassign [vt_swap::repair setup $eco_setup_margin $eco_hold_margin $slew_target 2000] swaps counts
puts "flow: 10_eco setup swaps $swaps ($counts)"
set violators_vt [report_electrical 10_eco_vt "after swaps"]
puts "flow: 10_eco after swaps setup [worst_slack -path_delay max -scenes slow] ps, hold [worst_slack -path_delay min] ps"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The resizer times the unchanged nets on the extracted parasitics. Slew is
# repaired to 12% under the Liberty limit, because the rerouted nets read
# higher once extracted than the resizer's estimate of them.
set block [ord::get_db_block]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -start_incremental

set masters   [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set masters   [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}

# High-fanout buffers
# A buffer net over the limit has its driver cloned, and the clone takes
# the half of the loads on the far side of the net's longer span. The loads
# are then driven in parallel. A buffer in series, as repair_design inserts,
# cost the scan enable 40 ps of setup after extraction.
set violating_nets [dict create]
foreach scene {slow fast} {
  foreach row [read_check_lines $report_dir/10_eco_vt.$scene.electrical.rpt] {
    lassign $row section pin
    if {[get_pins -quiet $pin] eq ""} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
    dict set violating_nets [$net getName] $net
  }
}

set split_nets {}
dict for {name net} $violating_nets {
  set driver ""
  set loads  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list {*}[[$iterm getInst] getLocation] $iterm]
    }
  }
  if {$driver eq "" || [llength $loads] < 16
      || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }

  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set driver_side [lindex [[$driver getInst] getLocation] $axis]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  if {abs([lindex $sorted 0 $axis] - $driver_side) <= abs([lindex $sorted end $axis] - $driver_side)} {
    set far [lrange $sorted $half end]
  } else {
    set far [lrange $sorted 0 [expr {$half - 1}]]
  }

  set inst  [$driver getInst]
  set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone]
  set clone_net [odb::dbNet_create $block ${name}_clone]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$clone findITerm [[$driver getMTerm] getName]] connect $clone_net
  set sum_x 0
  set sum_y 0
  foreach load $far {
    lassign $load x y iterm
    $iterm disconnect
    $iterm connect $clone_net
    incr sum_x $x
    incr sum_y $y
  }
  $clone setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $clone setPlacementStatus PLACED
  lappend split_nets $net
  puts "flow: 10_eco [$inst getName] cloned, [llength $far] of [llength $loads] loads of $name moved to ${name}_clone"
}

# The clones' nets are timed on placement estimates, the rest on the
# extracted parasitics again. The split nets keep their old wires in the
# SPEF, which reads pessimistic. A swap also leaves the resizer's
# parasitics out of step (EST-0104 in signoff-07), so they are read again
# after any swap as well.
estimate_parasitics -placement
read_extracted $input_spef

# The resizer's margin would also take pins that the swaps left under the
# limit, so it runs only while a violator is left. At the top, a load over
# 100 um from the one buffer that drives it is left to the repeater session
# that follows. No swap or resizer buffer of this stage mended such a pin
# in signoff-14 or signoff-15, and with no other violator no net changes
# here, so the routed top is not routed again.
set dbu [$block getDbUnitsPerMicron]
set resizer_pins 0
foreach scene {slow fast} {
  foreach row [read_check_lines $report_dir/10_eco_vt.$scene.electrical.rpt] {
    lassign $row section pin limit value verdict
    if {$verdict ne "VIOLATED"} {
      continue
    }
    if {$level eq "ase_top" && $section eq "max slew" && [long_wire_span $pin] > 100 * $dbu} {
      puts "flow: 10_eco $pin left to the repeater session"
      continue
    }
    incr resizer_pins
  }
}
if {$resizer_pins > 0} {
  repair_design -slew_margin 12 -cap_margin 10
}

# A hold buffer needs its nets routed again, and on the reloaded top the
# router's incremental passes walk the whole die. The resizer therefore
# takes only hold paths that the swaps leave under 2 ps. With the port
# budgets widened, this session's FF hold read within 0.3 ps of sign-off's
# on top-26's top, and its DMA valid input stopped at 4.5 ps with every
# cell of the path already RVT.
set resizer_hold_margin 2.0
repair_hold -hold_margin $resizer_hold_margin -setup_margin 15 -max_buffer_percent 2
check_slice_outputs 10_eco

# ----------------------------------------------------------------------------
# Legalization of the changed cells
# ----------------------------------------------------------------------------
# Unchanged cells are locked, so that only new and resized cells move.
set added   {}
set resized {}
set locked  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "flow: 10_eco cells added [llength $added], resized [llength $resized]"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
# Every net on a new, resized or moved cell loses its wires and is routed
# again. The other nets keep theirs.
set changed [concat $added $resized]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation]
      && $inst ni $changed} {
    lappend changed $inst
  }
}
set rerouted [dict create]
foreach net $split_nets {
  dict set rerouted [$net getName] $net
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "flow: 10_eco cells moved or changed [llength $changed], nets rerouted [dict size $rerouted]"

# With no changed net the routes stay as they are. The router would
# otherwise walk the whole die again for nothing.
utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $report_dir/10_eco.congestion.rpt
set log [utl::teeStringEnd]
set overflow ""
foreach line [split $log "\n"] {
  if {[regexp {^Total\s+.*\s(\d+)\s*$} $line -> total]} {
    set overflow $total
  }
}
if {[dict size $rerouted] > 0} {
  if {$overflow eq ""} {
    error "eco: no total overflow in the router's congestion table"
  }
  puts "flow: 10_eco overflow $overflow"
  detailed_route \
    -output_drc $report_dir/10_eco.drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1
  set violations [drt::detailed_route_num_drvs]
} else {
  puts "flow: 10_eco no net changed, every route kept"
  set overflow   0
  set violations 0
}

# ----------------------------------------------------------------------------
# Routing checks
# ----------------------------------------------------------------------------
# A database with violations or open nets is kept aside, so that make does
# not take it for a finished stage.
puts "flow: 10_eco drc $violations"
set antennas [check_antennas -report_file $report_dir/10_eco.antenna.rpt]
puts "flow: 10_eco antenna violations $antennas"
set routed [design_is_routed -verbose]
puts "flow: 10_eco every net routed: [expr {$routed ? "yes" : "no"}]"

if {$overflow > 0 || $violations > 0 || $antennas > 0 || !$routed} {
  save_stage 10_eco_failed.odb
  error "eco: overflow $overflow, $violations violations, $antennas antenna violations, routed $routed"
}

# The database is written ahead of the second extraction, which would
# drop the router's patches. It takes its stage name once the checks pass.
write_db $build_dir/10_eco.partial.odb

# ----------------------------------------------------------------------------
# Timing on the new routes
# ----------------------------------------------------------------------------
extract_routes $output_spef
read_extracted $output_spef

set violators_after [report_electrical 10_eco after]
report_stage_timing 10_eco
report_stage_cells 10_eco

# Pins still over a limit are reported and the database goes on to the
# finish, so that sign-off measures the whole design. They stay open there.
if {$violators_after > 0} {
  puts "flow: 10_eco WARNING $violators_after slew or capacitance violators left after extraction"
}
file rename -force $build_dir/10_eco.partial.odb $build_dir/10_eco.odb
