# ============================================================================
# 7_scan_chains.tcl
# Scan chains stitched by location and clock
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 6_detail_place.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Chain ports by clock
# ----------------------------------------------------------------------------
# The top's own chains follow the port grouping of its scan constraints:
# bits 32 to 35 shift on clk_core and bits 36 and 37 on clk_dma. Bits 0 to
# 31 belong to the slices and are not touched here.
set chain_ports [dict get {
  ase_slice {clk_core {0 1 2 3}}
  ase_top   {clk_core {32 33 34 35} clk_dma {36 37}}
} $level]
set chain_limit 1300
set gate_output [expr {$level eq "ase_top"}]

# ----------------------------------------------------------------------------
# Net procedures
# ----------------------------------------------------------------------------
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A clock is traced back through buffers and clock gates to its port. An
# inverter or any other driver on the way is an error, because the chain
# would then mix clock edges.
proc clock_root {inst} {
  set net [pin_net $inst CLK]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set net [pin_net $cell CLK]
    } elseif {[is_buffer $cell]} {
      set net [pin_net $cell A]
    } else {
      error "scan: clock of [$inst getName] passes [$cell getName] ([[$cell getMaster] getName])"
    }
  }
  error "scan: clock of [$inst getName] reaches no clock port"
}

# The net that a scan input drives inside the block, behind its port
# buffer. The placement stage's buffer_ports skipped the scan inputs, which
# had no load then, so their buffers are added here.
proc scan_input_net {port} {
  global block db
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [pin_net [[lindex $loads 0] getInst] Y]
  } elseif {[llength $loads] > 0} {
    error "scan: $port already drives [llength $loads] pins"
  }
  set name   [string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] "${name}_buffer"]
  set output [odb::dbNet_create $block "${name}_buffered"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[port_center $bterm]
  $buffer setPlacementStatus PLACED
  return $output
}

# The input pin that ties a scan output low: the buffer input nearest the
# tie cell on the path from the port. Only buffers may lie on that path.
proc scan_output_pin {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "scan: $port has no driver"
    }
    set cell [$driver getInst]
    if {![is_buffer $cell]} {
      error "scan: $port is driven by [$cell getName] ([[$cell getMaster] getName]), not by a tied buffer"
    }
    set input [$cell findITerm A]
    set source [net_driver [$input getNet]]
    if {$source ne "NULL" && [string match TIELO* [[[$source getInst] getMaster] getName]]} {
      return $input
    }
    set net [$input getNet]
  }
  error "scan: $port reaches no tie cell"
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------
set flops_by_clock [dict create]
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    incr plain_flops
    continue
  }
  if {![string match SDFH* $master]} {
    continue
  }
  if {[pin_net $inst SI] ne "NULL"} {
    error "scan: [$inst getName] is stitched already"
  }
  dict lappend flops_by_clock [clock_root $inst] $inst
}

dict for {clock flops} $flops_by_clock {
  if {![dict exists $chain_ports $clock]} {
    error "scan: [llength $flops] flops on $clock, which has no scan ports"
  }
  puts "scan: $clock [llength $flops] scan flops"
}
puts "scan: $plain_flops plain flops stay off the chains"

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# A clock's flops are cut by x into strips of equal count, one strip a
# chain. A strip is walked as a serpentine over an even number of columns or
# rows, so that both chain ends lie on one side of the strip. Of the four
# sides and two directions, the walk with the least wire from scan_in to
# scan_out is taken. The lane count roughly minimizes the wire for the
# strip's flop density.
proc split_even {items parts} {
  set count [llength $items]
  set groups {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last  [expr {($part + 1) * $count / $parts - 1}]
    lappend groups [lrange $items $first $last]
  }
  return $groups
}

proc serpentine {points across along first} {
  set count  [llength $points]
  set spans  {}
  foreach index [list $across $along] {
    set values [lmap point $points {lindex $point $index}]
    lappend spans [expr {max(1, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
  }
  set lanes [expr {2 * max(1, round(sqrt($count * [lindex $spans 0] / (3.0 * [lindex $spans 1])) / 2.0))}]
  set lanes [expr {max(1, min($lanes, 2 * ($count / 2)))}]
  set order {}
  set direction $first
  foreach group [split_even [lsort -integer -index $across $points] $lanes] {
    lappend order {*}[lsort -integer $direction -index $along $group]
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
  }
  return $order
}

proc walk_length {start points end} {
  set length 0
  set previous $start
  foreach point $points {
    set length [expr {$length + [distance $previous [lrange $point 1 2]]}]
    set previous [lrange $point 1 2]
  }
  return [expr {$length + [distance $previous $end]}]
}

proc chain_order {points start end} {
  set best {}
  foreach {across along} {1 2 2 1} {
    foreach first {-increasing -decreasing} {
      set walk [serpentine $points $across $along $first]
      foreach candidate [list $walk [lreverse $walk]] {
        set length [walk_length $start $candidate $end]
        if {$best eq "" || $length < $best_length} {
          set best $candidate
          set best_length $length
        }
      }
    }
  }
  return [lmap point $best {lindex $point 0}]
}

set chains {}
dict for {clock ports} $chain_ports {
  set flops [expr {[dict exists $flops_by_clock $clock] ? [dict get $flops_by_clock $clock] : {}}]
  set used [expr {min([llength $ports], [llength $flops])}]
  if {$used > 0 && ([llength $flops] + $used - 1) / $used > $chain_limit} {
    error "scan: $clock needs chains of [expr {([llength $flops] + $used - 1) / $used}] flops on [llength $ports] ports, limit $chain_limit"
  }

  # Strips west to east go to the port pairs west to east
  set points [lmap inst $flops {concat [list $inst] [center $inst]}]
  set strips [split_even [lsort -integer -index 1 $points] $used]
  set placed_ports [lsort -integer -index 1 [lmap index $ports {
    list $index [lindex [port_center [$block findBTerm "scan_in\[$index\]"]] 0]
  }]]
  set placed_ports [lrange $placed_ports 0 [expr {$used - 1}]]
  foreach strip $strips port $placed_ports {
    set index [lindex $port 0]
    set start [port_center [$block findBTerm "scan_in\[$index\]"]]
    set end   [port_center [$block findBTerm "scan_out\[$index\]"]]
    lappend chains [list $index $clock [chain_order $strip $start $end]]
  }
  foreach index [lrange $ports $used end] {
    puts "scan: scan_out\[$index\] unused, stays tied low"
  }
}
set chains [lsort -integer -index 0 $chains]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# SDFH has QN only, so every flop inverts the shifted bit and a chain of
# odd length inverts from scan_in to scan_out.
# The top's output gates take scan_en from the nearest net of its buffer
# tree that has at least 100 ps of setup slack. The gates sit at the south
# edge, far from the tree, and the wire to them must not slow a critical
# scan enable path.
set enable_sources {}
if {$gate_output} {
  estimate_parasitics -placement
  set pending [list [[$block findBTerm scan_en] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      set slack [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
      if {![string is double -strict $slack] || $slack >= 100} {
        lappend enable_sources [list $net [lmap iterm [$net getITerms] {center [$iterm getInst]}]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        lappend pending [pin_net [$iterm getInst] Y]
      }
    }
  }
  if {[llength $enable_sources] == 0} {
    error "scan: no scan_en net with 100 ps of slack for the output gates"
  }
  set and_master [$db findMaster AND2x2_ASAP7_75t_L]
}

set removed_ties 0
foreach chain $chains {
  lassign $chain index clock flops
  set net [scan_input_net "scan_in\[$index\]"]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [pin_net $flop QN]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$flop getName]_qn"]
      [$flop findITerm QN] connect $net
    }
  }

  # Chain end onto the port, in place of its tie
  set output_pin [scan_output_pin "scan_out\[$index\]"]
  set tie_net [$output_pin getNet]
  $output_pin disconnect
  if {$gate_output} {
    # The top's own chains keep the AND with scan_en that every top scan
    # output carries, so an LVT AND2 is placed at the port's buffer.
    set location [center [$output_pin getInst]]
    set best ""
    foreach source $enable_sources {
      lassign $source candidate points
      foreach point $points {
        set gap [distance $point $location]
        if {$best eq "" || $gap < $best_gap} {
          set best $candidate
          set best_gap $gap
        }
      }
    }
    puts "scan: scan_out\[$index\] gate enabled from [$best getName], [format %.0f [expr {$best_gap / double($dbu)}]] um away"
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $best
    [$gate findITerm Y] connect $gated
    $gate setLocation {*}$location
    $gate setPlacementStatus PLACED
    set net $gated
  }
  $output_pin connect $net

  # Tie cells left without a load are removed with their net
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[net_driver $tie_net] getInst]
    odb::dbNet_destroy $tie_net
    incr removed_ties
  }
}
puts "scan: $removed_ties tie cells removed"

# ----------------------------------------------------------------------------
# Legalization and repair
# ----------------------------------------------------------------------------
# A chain end can lie far from its port, so the new scan nets are repaired
# for slew and load once the new cells are legal. SLVT stays out of
# repair_design, as in placement.
global_connect
detailed_placement
estimate_parasitics -placement
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_design -slew_margin 10 -cap_margin 10
global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------
# Each chain is walked again from its scan_in port: along SI from flop to
# flop, and through buffers and the output gate wherever a net holds no SI.
# Every scan flop must be met exactly once.
proc next_scan_net {net index} {
  set pending [list $net]
  for {set depth 0} {$depth < 64 && [llength $pending] > 0} {incr depth} {
    set following {}
    foreach candidate $pending {
      foreach bterm [$candidate getBTerms] {
        if {[$bterm getName] eq "scan_out\[$index\]"} {
          return [list port $candidate]
        }
      }
      set loads [lsearch -all -inline -regexp [lmap iterm [$candidate getITerms] {
        list [[$iterm getMTerm] getName] $iterm
      }] {^SI }]
      if {[llength $loads] > 1} {
        error "scan: net [$candidate getName] feeds [llength $loads] scan inputs"
      }
      if {[llength $loads] == 1 && $candidate ne $net} {
        return [list net $candidate]
      }
      foreach iterm [$candidate getITerms] {
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "A" && ([is_buffer $inst] || [string match scan_out_gate_* [$inst getName]])} {
          lappend following [pin_net $inst Y]
        }
      }
    }
    set pending $following
  }
  return {}
}

proc trace_chain {index} {
  global block
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {[llength $flops] < 100000} {
    set loads [lsearch -all -inline -regexp [lmap iterm [$net getITerms] {
      list [[$iterm getMTerm] getName] $iterm
    }] {^SI }]
    if {[llength $loads] > 1} {
      error "scan: net [$net getName] feeds [llength $loads] scan inputs"
    }
    if {[llength $loads] == 1} {
      set flop [[lindex $loads 0 1] getInst]
      lappend flops $flop
      set net [pin_net $flop QN]
      continue
    }
    set found [next_scan_net $net $index]
    if {[llength $found] == 0} {
      error "scan: chain $index breaks at net [$net getName] after [llength $flops] flops"
    }
    if {[lindex $found 0] eq "port"} {
      return $flops
    }
    set net [lindex $found 1]
  }
  error "scan: chain $index does not end"
}

set report [open $report_dir/scan_chains.rpt w]
set listing [open $report_dir/scan_chains.list w]
puts $report "# Scan chains of $level, written by 7_scan_chains.tcl"
puts $report "# inverted: 1 where scan_out carries the complement of the bit shifted in"
puts $report [format "# %-5s %-9s %-12s %-13s %6s %8s %9s" chain clock scan_in scan_out flops inverted wire_um]
puts $listing "# chain position instance x_um y_um"

set stitched 0
set longest  0
foreach chain $chains {
  lassign $chain index clock flops
  set traced [trace_chain $index]
  if {$traced ne $flops} {
    error "scan: chain $index traces [llength $traced] flops, [llength $flops] stitched"
  }
  set length [llength $traced]
  set previous [port_center [$block findBTerm "scan_in\[$index\]"]]
  set wire 0
  set position 0
  foreach flop $traced {
    set point [center $flop]
    set wire [expr {$wire + [distance $previous $point]}]
    set previous $point
    puts $listing [format "%d %d %s %.3f %.3f" $index $position [$flop getName] \
      [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
    incr position
  }
  set wire [expr {($wire + [distance $previous [port_center [$block findBTerm "scan_out\[$index\]"]]]) / double($dbu)}]
  puts $report [format "  %-5d %-9s %-12s %-13s %6d %8d %9.1f" $index $clock \
    "scan_in\[$index\]" "scan_out\[$index\]" $length [expr {$length % 2}] $wire]
  puts "scan: chain $index on $clock, $length flops, inverted [expr {$length % 2}], [format %.0f $wire] um of wire"
  incr stitched $length
  set longest [expr {max($longest, $length)}]
  if {$length > $chain_limit} {
    error "scan: chain $index holds $length flops, limit $chain_limit"
  }
}
dict for {clock ports} $chain_ports {
  foreach index $ports {
    if {[lsearch -integer -index 0 $chains $index] < 0} {
      puts $report "# scan_out\[$index\] unused, tied low as in the RTL"
    }
  }
}
close $report
close $listing

set unstitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [pin_net $inst SI] eq "NULL"} {
    incr unstitched
  }
}
if {$unstitched > 0} {
  error "scan: $unstitched scan flops left off the chains"
}
puts "flow: 7_scan_chains [llength $chains] chains, $stitched flops, longest $longest"

# ----------------------------------------------------------------------------
# Timing and outputs
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage_timing 7_scan_chains

save_stage 7_scan_chains.odb
write_verilog $build_dir/7_scan_chains.v
