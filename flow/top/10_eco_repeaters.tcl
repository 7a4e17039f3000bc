# ============================================================================
# 10_eco_repeaters.tcl
# Repeaters on long top wires left over the slew limit
# ============================================================================

source [file join [file dirname [info script]] .. post_cts.tcl]
source [file join [file dirname [info script]] long_wires.tcl]

set repeater_cell BUFx6f_ASAP7_75t_L
set spef          $build_dir/10_eco_repeaters.spef

# Pins over the slew limit in one scene, from a report that must be read in
# full
proc slew_violators {file} {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set pins {}
  foreach line $lines {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+(-?[\d.]+) \((VIOLATED|MET)\)$} $line -> pin slack verdict]} {
      if {$verdict eq "VIOLATED"} {
        lappend pins $pin
      }
    } elseif {$line ni {"" "max slew"} && ![regexp {^(Pin\s+Limit|-+$)} $line]} {
      error "eco: unread line in $file: $line"
    }
  }
  return $pins
}

proc report_slew {stage} {
  global report_dir
  set pins {}
  foreach scene {slow fast} {
    set file $report_dir/$stage.$scene.slew.rpt
    report_check_types -scenes $scene -max_slew -violators -max_count 100000 -no_line_splits > $file
    lappend pins {*}[slew_violators $file]
  }
  return [lsort -unique $pins]
}

proc extract_routes {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# ----------------------------------------------------------------------------
# Slew on the routed ECO's extraction
# ----------------------------------------------------------------------------
load_clocked_database 10_eco_repair.odb
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/10_eco.spef
}
read_clocked_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/10_eco.spef
}
source [file join [file dirname [info script]] port_budgets.tcl]
port_budgets::widen $report_dir/10_eco_repeaters.session.sdc
set violators [report_slew 10_eco_repeaters_before]
puts "flow: 10_eco_repeaters before [llength $violators] slew pins: $violators"

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------
# A wire from one buffer to one load longer than 100 um gets a repeater
# half way. The scan input wires of the west slices run up to 148 um on
# M3 in the 8 um strip between slice 4 and the die edge and read 340 ps
# behind a BUFx16f, where no swap helps. A repeater placed over a slice is
# moved to the nearest free site by the legalizer.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

set repeated [dict create]
foreach pin $violators {
  set span [long_wire_span $pin]
  if {$span == 0} {
    puts "flow: 10_eco_repeaters $pin left, not a buffered wire to one load"
    continue
  }
  set load   [sta::sta_to_db_pin [get_pins $pin]]
  set net    [$load getNet]
  set driver [$net getFirstOutput]
  lassign [[$driver getInst] getLocation] driver_x driver_y
  lassign [[$load getInst] getLocation] load_x load_y
  if {$span <= 100 * $dbu || [dict exists $repeated [$net getName]]} {
    puts "flow: 10_eco_repeaters $pin left, [format %.1f [expr {double($span) / $dbu}]] um from its driver"
    continue
  }
  dict set repeated [$net getName] $span
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $repeater_cell \
    -location [list [expr {($driver_x + $load_x) / 2.0 / $dbu}] [expr {($driver_y + $load_y) / 2.0 / $dbu}]] \
    -buffer_name eco_repeater -net_name eco_repeater_net
  puts "flow: 10_eco_repeaters repeater on [$net getName], [format %.1f [expr {double($span) / $dbu}]] um from [[$driver getInst] getName] to $pin"
}
puts "flow: 10_eco_repeaters [dict size $repeated] repeaters"
check_slice_outputs 10_eco_repeaters

# ----------------------------------------------------------------------------
# Legalization and routing of the changed nets
# ----------------------------------------------------------------------------
# Unchanged cells are locked, as in the routed ECO. Every net on a new or
# moved cell loses its wires and is routed again.
if {[dict size $repeated] > 0} {
  set locations [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
    if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  set rerouted [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $locations $name] eq [$inst getLocation]} {
      continue
    }
    puts "flow: 10_eco_repeaters [$inst getName] at [lmap value [$inst getLocation] {format %.3f [expr {double($value) / $dbu}]}]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "flow: 10_eco_repeaters nets rerouted [dict size $rerouted]"

  utl::teeStringBegin
  global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $report_dir/10_eco_repeaters.congestion.rpt
  set log [utl::teeStringEnd]
  set overflow ""
  foreach line [split $log "\n"] {
    if {[regexp {^Total\s+.*\s(\d+)\s*$} $line -> total]} {
      set overflow $total
    }
  }
  if {$overflow eq ""} {
    error "eco: no total overflow in the router's congestion table"
  }
  puts "flow: 10_eco_repeaters overflow $overflow"
  detailed_route \
    -output_drc $report_dir/10_eco_repeaters.drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1
  set violations [drt::detailed_route_num_drvs]
} else {
  set overflow   0
  set violations 0
}

# ----------------------------------------------------------------------------
# Routing checks
# ----------------------------------------------------------------------------
puts "flow: 10_eco_repeaters drc $violations"
set antennas [check_antennas -report_file $report_dir/10_eco_repeaters.antenna.rpt]
puts "flow: 10_eco_repeaters antenna violations $antennas"
set routed [design_is_routed -verbose]
puts "flow: 10_eco_repeaters every net routed: [expr {$routed ? "yes" : "no"}]"
if {$overflow > 0 || $violations > 0 || $antennas > 0 || !$routed} {
  save_stage 10_eco_repeaters_failed.odb
  error "eco: overflow $overflow, $violations violations, $antennas antenna violations, routed $routed"
}

# The database is written ahead of the extraction, which would drop the
# router's patches.
write_db $build_dir/10_eco.partial.odb

# ----------------------------------------------------------------------------
# Timing on the new routes
# ----------------------------------------------------------------------------
extract_routes $spef
set violators [report_slew 10_eco_repeaters]
puts "flow: 10_eco_repeaters after [llength $violators] slew pins: $violators"
report_stage_timing 10_eco_repeaters
report_stage_cells 10_eco_repeaters
if {[llength $violators] > 0} {
  puts "flow: 10_eco_repeaters WARNING [llength $violators] slew pins left after extraction"
}
file rename -force $build_dir/10_eco.partial.odb $build_dir/10_eco.odb
