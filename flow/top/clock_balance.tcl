# ============================================================================
# clock_balance.tcl
# Latency balance of the top's clock groups
# ============================================================================

set line_buffer  BUFx12_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set buffer_delay 28.0

# Offsets from the common mean, in ps. The registers that capture the
# operation and response inputs are clocked 20 ps after the mean. Their
# budget is counted from the mean with the full 5% OCV on both clock paths,
# because the reference register shares no clock path with them, and the
# lane decode behind op_data missed setup by 20 ps at global route. Hold
# at these inputs keeps about 13 ps with an input delay of 0.
set group_offsets [dict create port_inputs 20.0]

proc center_um {box} {
  global dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The database keeps the escapes of the netlist's names, the timer does not.
proc pin_name {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# A buffer driving the given load pins, placed at (x, y). Returns the
# buffer's input pin. The buffer takes the name given, with the hierarchy
# of the net's driver and a number added. The resizer takes no slice pin as
# a load to buffer, so a net whose loads are all given is buffered at its
# driver instead.
proc drive_loads {name iterms x y {cell ""}} {
  global line_buffer
  if {$cell eq ""} {
    set cell $line_buffer
  }
  set net [[lindex $iterms 0] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == [llength $iterms] && [llength [$net getBTerms]] == 0} {
    set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net]
  } else {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap iterm $iterms {pin_name $iterm}]] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net]
  }
  return [sta::sta_to_db_pin [get_pins -of_objects $buffer -filter "direction==input"]]
}

# The slice's mean register clock latency at SS, in ps, written beside its
# views. The midpoint of the Liberty view's clock tree path stands about
# 25 ps later, because its latest point is an SRAM clock pin.
proc slice_register_latency {views} {
  set file $views/ase_slice_slow.latency
  if {![file exists $file]} {
    error "clock balance: no $file"
  }
  set stream [open $file]
  set value [string trim [read $stream]]
  close $stream
  if {![string is double -strict $value]} {
    error "clock balance: $file does not hold a latency"
  }
  return $value
}

proc clock_pins_below {iterm} {
  set pins {}
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "ase_slice" || [regexp {^(SDF|DFF)} $master]} {
    return [list $iterm]
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] || [[$load getMTerm] getName] in {CLK clk_core}} {
        if {$load ne $output} {
          lappend pins {*}[clock_pins_below $load]
        }
      }
    }
  }
  return $pins
}

proc mean_arrival {iterms} {
  global slice_delay
  set total 0.0
  foreach iterm $iterms {
    set arrival [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
    if {[[[$iterm getInst] getMaster] getName] eq "ase_slice"} {
      set arrival [expr {$arrival + $slice_delay}]
    }
    set total [expr {$total + $arrival}]
  }
  return [expr {$total / [llength $iterms]}]
}

proc group_offset {name} {
  global group_offsets
  return [expr {[dict exists $group_offsets $name] ? [dict get $group_offsets $name] : 0.0}]
}

# Groups as name and driver input pin. Each pass puts in front of every
# group as many delay buffers as its shortfall holds, at the delay of one
# buffer, and measures again. A timing update of the whole top after every
# single buffer would take far longer. With placement parasitics the first
# pass fills only 70% of each shortfall, because legalization spreads long
# chains and adds wire, and a group that overshoots cannot be brought back.
# With routed parasitics there is one pass, which leaves the new buffers'
# nets to the incremental router.
proc balance_groups {stage clock groups tolerance parasitics} {
  global delay_buffer buffer_delay
  set passes [expr {$parasitics eq "placement" ? 4 : 2}]
  set sinks [dict create]
  foreach {name input} $groups {
    dict set sinks $name [clock_pins_below $input]
  }

  for {set pass 1} {$pass <= $passes} {incr pass} {
    if {$pass == 1 || $parasitics eq "placement"} {
      estimate_parasitics -$parasitics
    }
    set means [dict create]
    set aligned {}
    foreach {name input} $groups {
      set mean [mean_arrival [dict get $sinks $name]]
      dict set means $name $mean
      lappend aligned [expr {$mean - [group_offset $name]}]
    }
    if {$pass == 1} {
      set target [expr {[tcl::mathfunc::max {*}$aligned] + $tolerance}]
    }
    puts [format "flow: %s %s pass %d target %.1f ps, earliest group %.1f ps" \
      $stage $clock $pass $target [tcl::mathfunc::min {*}[dict values $means]]]
    if {$pass == $passes} {
      break
    }

    set added 0
    set share [expr {$pass == 1 && $parasitics eq "placement" ? 0.7 : 1.0}]
    foreach {name input} $groups {
      set shortfall [expr {$target + [group_offset $name] - [dict get $means $name]}]
      set count [expr {$shortfall > $tolerance ? int(round($shortfall / $buffer_delay * $share)) : 0}]
      lassign [center_um [$input getBBox]] x y
      for {set index 0} {$index < $count} {incr index} {
        drive_loads delaybuf_${name} [list $input] $x $y $delay_buffer
      }
      incr added $count
    }
    if {$added == 0} {
      break
    }
    detailed_placement
  }
  foreach {name input} $groups {
    puts [format "flow: %s %-40s %4d sinks, mean %.1f ps" \
      $stage $name [llength [dict get $sinks $name]] [dict get $means $name]]
  }
}

# The groups are kept in the database as clock, name, instance and pin, so
# that global routing can balance them again on routed parasitics.
proc save_clock_groups {groups_by_clock} {
  set block [ord::get_db_block]
  set text {}
  dict for {clock groups} $groups_by_clock {
    foreach {name input} $groups {
      lappend text [list $clock $name [[$input getInst] getName] [[$input getMTerm] getName]]
    }
  }
  set property [odb::dbStringProperty_find $block clock_groups]
  if {$property eq "NULL" || $property eq ""} {
    odb::dbStringProperty_create $block clock_groups $text
  } else {
    $property setValue $text
  }
}

proc load_clock_groups {} {
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block clock_groups]
  if {$property eq "NULL" || $property eq ""} {
    error "clock balance: the database holds no clock groups"
  }
  set groups_by_clock [dict create]
  foreach row [$property getValue] {
    lassign $row clock name inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || $inst eq ""} {
      error "clock balance: no instance $inst_name of group $name"
    }
    dict lappend groups_by_clock $clock $name [$inst findITerm $pin]
  }
  return $groups_by_clock
}
