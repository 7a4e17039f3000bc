# ============================================================================
# 9_global_route.tcl
# Global routing, antennas and timing repair on routed parasitics
# ============================================================================

source [file join [file dirname [info script]] post_cts.tcl]

load_clocked_database 8_cts.odb
estimate_parasitics -placement
read_clocked_constraints

set top_layer [dict get {ase_slice M6 ase_top M7} $level]

# ----------------------------------------------------------------------------
# M4 tracks through the SRAM pins
# ----------------------------------------------------------------------------
# The SRAMs stand flush with the north core edge, which puts their M4 pins
# 12 nm off the platform's M4 tracks. The router then reached them only by
# vias, which at the inline SRAM all landed on one M5 track, and detailed
# routing stopped with DRT-0255. The M4 tracks are moved onto the pin
# centers, so that every SRAM pin is reached on M4 from the side.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set m4    [[[ord::get_db] getTech] findLayer M4]
set grid  [$block findTrackGrid $m4]
lassign [$grid getGridPatternY 0] old_offset count pitch
lassign [$grid getGridPatternX 0] x_offset x_count x_pitch

set offsets {}
foreach inst [$block getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [[lindex [$mpin getGeometry] 0] getTechLayer] ne $m4} {
      continue
    }
    set box [$iterm getBBox]
    lappend offsets [expr {(([$box yMin] + [$box yMax]) / 2) % $pitch}]
  }
}
set offsets [lsort -unique -integer $offsets]
if {[llength $offsets] > 1} {
  error "global route: SRAM M4 pins on [llength $offsets] track offsets: $offsets"
}
if {[llength $offsets] == 1 && [lindex $offsets 0] != $old_offset % $pitch} {
  set offset [lindex $offsets 0]
  odb::dbTrackGrid_destroy $grid
  make_tracks M4 -x_offset [expr {$x_offset / double($dbu)}] -x_pitch [expr {$x_pitch / double($dbu)}] \
    -y_offset [expr {$offset / double($dbu)}] -y_pitch [expr {$pitch / double($dbu)}]
  puts [format "flow: 9_global_route M4 tracks moved from %.3f to %.3f um offset" \
    [expr {$old_offset / double($dbu)}] [expr {$offset / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# The router is allowed to end with overflow, so that the figure is always
# printed. Any overflow stops the stage, with the database kept aside.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

proc route_overflow {stage args} {
  global report_dir
  utl::teeStringBegin
  global_route {*}$args -allow_congestion -verbose \
    -congestion_report_file $report_dir/$stage.congestion.rpt
  set log [utl::teeStringEnd]
  set overflow ""
  foreach line [split $log "\n"] {
    if {[regexp {^Total\s+.*\s(\d+)\s*$} $line -> total]} {
      set overflow $total
    }
  }
  if {$overflow eq ""} {
    error "global route: no total overflow in the router's congestion table"
  }
  puts "flow: $stage overflow $overflow"
  if {$overflow > 0} {
    save_stage 9_global_route_failed.odb
    error "global route: overflow $overflow"
  }
}

route_overflow 9_global_route_initial -congestion_iterations 50

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The ASAP7 technology LEF has no antenna rules, so check_antennas finds
# nothing and there is no diode cell. A violation would stop the stage at
# repair_antennas.
set antennas [check_antennas -report_file $report_dir/9_global_route.antenna.rpt]
puts "flow: 9_global_route antenna violations $antennas"
if {$antennas > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
}

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage_timing 9_global_route_initial

# ----------------------------------------------------------------------------
# Clock cells held in place
# ----------------------------------------------------------------------------
# In top-17 the legalization after repair moved a line buffer of a slice
# column by two rows, and the incremental router took its net onto M2 and
# M3, below the clock layers. Slices 0 and 4 were then clocked 70 ps after
# the rest. The top's clock cells are locked until routing is done, so that
# only new cells move and no clock net is routed again.
set clock_cells {}
if {$level eq "ase_top"} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[regexp {(^|/)(clkbuf|clkload|delaybuf)} [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend clock_cells $inst
    }
  }
  puts "flow: 9_global_route [llength $clock_cells] clock cells locked"
}

# ----------------------------------------------------------------------------
# Clock balance on routed parasitics
# ----------------------------------------------------------------------------
# The clock tree stage balances the top's clock groups on placement
# parasitics. On the routed clock nets the response buffer entries came out
# about 80 ps after the stream port registers at SS, and the port budgets,
# which count from the mean arrival, lost that much. Every group is brought
# to the latest group's mean again here.
if {$level eq "ase_top"} {
  source [file join [file dirname [info script]] top clock_balance.tcl]
  set slice_delay [slice_register_latency $::env(FLOW_SLICE_VIEWS)]
  set clock_groups [load_clock_groups]

  # The resizer legalizes each new buffer through the detailed placer,
  # which must have been started in this session.
  detailed_placement
  dict for {clock groups} $clock_groups {
    balance_groups 9_global_route $clock $groups 6.0 global_routing
  }
}

# ----------------------------------------------------------------------------
# Stream wire drivers
# ----------------------------------------------------------------------------
# The wires between the stream pin buffers and the spine run 150 um on M3
# in the middle channel or on M5 to M7 over the north slices, and read up
# to 1.7 times their estimated capacitance once extracted (specification
# 6.7). On signoff-06's routed top a BUFx16f in place of the BUFx2 to BUFx4
# buffers that drove them took the pins of the output buffers from 382 to
# 256 ps and the lane decode inputs from 405 to 358 ps. Every buffer that
# drives a stream wire is therefore a BUFx16f from here on.
if {$level eq "ase_top"} {
  set upsized 0
  set stream_wires {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^(op|rsp)_} [$bterm getName]]} {
      continue
    }
    set port_net [$bterm getNet]
    set iterms   [$port_net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    if {[llength $iterms] != 1} {
      error "global route: port [$bterm getName] has [llength $iterms] cell pins on its net"
    }
    set pin_buffer [[lindex $iterms 0] getInst]
    foreach iterm [$pin_buffer getITerms] {
      set wire [$iterm getNet]
      if {$wire eq "NULL" || $wire eq $port_net || [$wire getSigType] ne "SIGNAL"} {
        continue
      }
      lappend stream_wires [list $wire $pin_buffer]
      foreach wire_pin [$wire getITerms] {
        if {![$wire_pin isOutputSignal]} {
          continue
        }
        set driver [$wire_pin getInst]
        set master [[$driver getMaster] getName]
        if {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_(L|R|SL)$} $master -> size vt] && $size < 16} {
          $driver swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$vt]
          incr upsized
        }
      }
    }
  }
  puts "flow: 9_global_route $upsized stream wire drivers sized to BUFx16f"
}

# ----------------------------------------------------------------------------
# Stream wire repeaters
# ----------------------------------------------------------------------------
# Behind a BUFx16f the wire's own resistance sets the slew at its far end.
# Extracted in signoff-08, 150 um of M3 in the middle channel read 420 ps
# there, and 190 um mostly on M7 over a slice 323 ps, against 320. Every
# stream wire whose ends are more than 100 um apart gets a repeater half way
# up the north slice row, in the channel between north slice columns that
# is nearest to its ends, unless its two ends lie more than 100 um in all
# to the side of that channel. Each part is then at most about 130 um long.
# A wire far from every channel gets its repeater half way between its
# ends, and the legalizer moves one that lands on a slice to the nearest
# free site. Without it the scan input wires of slice 4, 148 um of M3 in
# the strip west of the slice, read 340 ps in signoff-14 and signoff-15.
#
# The scan inputs and outputs on the south edge cross the south slice row
# in the same way. In signoff-09 the wires from their pin buffers to the
# south slices' scan inputs, 137 to 144 um long, read up to 396.1 ps, so
# they get repeaters in the south row's channels by the same rule.
if {$level eq "ase_top"} {
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)} [$bterm getName]]} {
      continue
    }
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set pin_buffer [[lindex $iterms 0] getInst]
    foreach iterm [$pin_buffer getITerms] {
      set wire [$iterm getNet]
      if {$wire ne "NULL" && $wire ne [$bterm getNet] && [$wire getSigType] eq "SIGNAL"} {
        lappend stream_wires [list $wire $pin_buffer]
      }
    }
  }

  set slice_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ase_slice"} {
      set box [$inst getBBox]
      lappend slice_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set row_channels [dict create]
  set row_middle   [dict create]
  foreach row_y [lsort -unique -integer [lmap box $slice_boxes {lindex $box 1}]] {
    set row {}
    foreach box $slice_boxes {
      if {[lindex $box 1] == $row_y} {
        lappend row $box
      }
    }
    set row [lsort -integer -index 0 $row]
    set channels {}
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
      lappend channels [expr {([lindex $west 2] + [lindex $east 0]) / 2}]
    }
    dict set row_channels $row_y $channels
    dict set row_middle   $row_y [expr {([lindex $row 0 1] + [lindex $row 0 3]) / 2}]
  }
  set repeater_cell BUFx6f_ASAP7_75t_L
  set repeater_width [[[ord::get_db] findMaster $repeater_cell] getWidth]

  # On routed parasitics every insertion would route the changed nets again
  # at once. They are routed together once every repeater is placed.
  estimate_parasitics -placement
  global_route -start_incremental
  proc wire_ends {wire} {
    set driver ""
    set loads  {}
    foreach iterm [$wire getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      error "global route: stream wire [$wire getName] has no driver or no load"
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set span 0
    foreach load $loads {
      lassign [[$load getInst] getLocation] x y

      # A slice's origin is its south-west corner, far from its pins.
      if {[[[$load getInst] getMaster] isBlock]} {
        lassign [$load getAvgXY] found x y
      }
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $span} {
        set span  $distance
        set far_x $x
        set far_y $y
      }
    }
    return [list $driver $loads $span $driver_x $far_x $driver_y $far_y]
  }

  # A repair buffer beside the pin buffer can take the long wire over, so a
  # short wire with a buffer at its far end is followed through that buffer,
  # away from the pin.
  proc through_buffer {iterm} {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return NULL
    }
    foreach other [$inst getITerms] {
      if {$other ne $iterm && [[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
        return [$other getNet]
      }
    }
    return NULL
  }

  set repeaters 0
  foreach stream $stream_wires {
    lassign $stream wire pin_buffer
    for {set step 0} {$step < 4} {incr step} {
      lassign [wire_ends $wire] driver loads span driver_x far_x driver_y far_y
      if {$span > 100 * $dbu} {
        break
      }
      set next NULL
      if {[$driver getInst] eq $pin_buffer && [llength $loads] == 1} {
        set next [through_buffer [lindex $loads 0]]
        set pin_buffer [[lindex $loads 0] getInst]
      } elseif {[$driver getInst] ne $pin_buffer && [llength $loads] == 1} {
        set next [through_buffer $driver]
        set pin_buffer [$driver getInst]
      }
      if {$next eq "NULL"} {
        break
      }
      set wire $next
    }
    if {$span <= 100 * $dbu} {
      continue
    }
    lassign [$pin_buffer getLocation] pin_x pin_y
    set row_y [lindex [dict keys $row_middle] 0]
    foreach candidate [dict keys $row_middle] {
      if {abs($pin_y - [dict get $row_middle $candidate]) < abs($pin_y - [dict get $row_middle $row_y])} {
        set row_y $candidate
      }
    }
    set channels   [dict get $row_channels $row_y]
    set repeater_y [dict get $row_middle $row_y]
    set channel_x ""
    foreach center $channels {
      set detour [expr {abs($driver_x - $center) + abs($far_x - $center)}]
      if {$channel_x eq "" || $detour < $best_detour} {
        set channel_x   $center
        set best_detour $detour
      }
    }
    set repeater_x [expr {$channel_x - $repeater_width / 2}]
    if {$best_detour > 100 * $dbu} {
      set repeater_x [expr {($driver_x + $far_x) / 2}]
      set repeater_y [expr {($driver_y + $far_y) / 2}]
      puts [format "flow: 9_global_route repeater half way on %s, %.1f um" [$wire getName] [expr {double($span) / $dbu}]]
    }
    set sta_net [get_nets -quiet [$wire getName]]
    if {$sta_net eq ""} {
      error "global route: stream wire [$wire getName] not found by the timer"
    }
    insert_buffer -net $sta_net -buffer_cell $repeater_cell \
      -location [list [expr {$repeater_x / double($dbu)}] [expr {$repeater_y / double($dbu)}]] \
      -buffer_name stream_repeater -net_name stream_repeater_net
    incr repeaters
  }
  detailed_placement
  route_overflow 9_global_route_repeaters -end_incremental
  estimate_parasitics -global_routing
  puts "flow: 9_global_route $repeaters stream and scan wire repeaters in the slice channels"
}

# The stream wires in the channel between the middle slice columns read
# 35 to 75% more capacitance once extracted than the router's estimate,
# from the neighbours on both sides, and 128 pins of top-16 ended over the
# slew limit. The top repairs slew to 30% under the limit here.
set slew_margin [dict get {ase_slice 10 ase_top 30} $level]
set setup_target 0
repair_design -slew_margin $slew_margin -cap_margin 10
repair_timing -setup -setup_margin $setup_target -repair_tns 100
repair_hold -hold_margin 10 -max_buffer_percent 30

global_route -start_incremental
detailed_placement
route_overflow 9_global_route -end_incremental

# ----------------------------------------------------------------------------
# Repair again on the rerouted nets
# ----------------------------------------------------------------------------
# The repairs above see the nets they change on placement estimates. In
# signoff-06 setup repair ended at +0.6 ps, and after hold repair,
# legalization and the incremental route the top stood at -34.0 ps, on
# register paths from a response buffer's read select through the config
# logic into the local queue, with a BUFx3 driving 22 loads at 144 ps.
# Repair therefore runs again on the routed estimate of every net, for as
# long as setup or hold misses its target, at most twice.
#
# The first repair also sees each new buffer's nets on placement estimates.
# In signoff-08 a placement buffer drove a 348 um line from the first DMA
# stage to the other two, which that repair had passed and which read 441 ps
# on the routed estimate and 780 ps extracted. At the top the second pass
# therefore always runs, and repairs slew first.
for {set pass 2} {$pass <= 3} {incr pass} {
  estimate_parasitics -global_routing
  set setup [worst_slack -path_delay max -scenes slow]
  set hold  [worst_slack -path_delay min -scenes fast]
  puts "flow: 9_global_route before pass $pass setup $setup ps, hold $hold ps"
  if {$setup eq "none" || $hold eq "none"} {
    error "global route: no timing path to repair against"
  }
  set slew_pass [expr {$pass == 2 && $level eq "ase_top"}]
  if {!$slew_pass && $setup >= $setup_target && $hold >= 0} {
    break
  }
  # The resizer builds its trees for the slew repair from the routes, and
  # after the incremental routes of the first pass one of them missed 3 of
  # a clamp enable's 34 pins (RSZ-0074 in signoff-09). The slew pass
  # therefore starts from a fresh route of every net.
  if {$slew_pass} {
    route_overflow 9_global_route_slew -congestion_iterations 50
    estimate_parasitics -global_routing
    repair_design -slew_margin $slew_margin -cap_margin 10
  }
  repair_timing -setup -setup_margin $setup_target -repair_tns 100
  repair_hold -hold_margin 10 -max_buffer_percent 30
  global_route -start_incremental
  detailed_placement
  route_overflow 9_global_route_pass$pass -end_incremental
}
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
check_slice_outputs 9_global_route

# ----------------------------------------------------------------------------
# Timing at SS and FF
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage_timing 9_global_route
if {$level eq "ase_top"} {
  dict for {clock groups} $clock_groups {
    foreach {name input} $groups {
      puts [format "flow: 9_global_route %s %-40s mean %.1f ps" \
        $clock $name [mean_arrival [clock_pins_below $input]]]
    }
  }
}
report_stage_clocks 9_global_route
report_stage_cells 9_global_route

save_stage 9_global_route.odb
