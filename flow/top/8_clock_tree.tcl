# ============================================================================
# 8_clock_tree.tcl
# Top clock distribution laid out from the floorplan
# ============================================================================

source [file join [file dirname [info script]] clock_balance.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set line_step 140.0


# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------


proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [center_um [$iterm getBBox]] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}


# Repeaters along a path of points from the source to the loads, at most
# line_step apart, with the first at the source. The buffer at the last
# point drives the loads. Returns the input pin of the first buffer.
proc buffer_line {name iterms points} {
  global line_step
  lassign [lindex $points end] x y
  set input [drive_loads ${name}_0 $iterms $x $y]
  set count 1
  set carried 0.0
  for {set index [expr {[llength $points] - 1}]} {$index > 0} {incr index -1} {
    lassign [lindex $points $index] x0 y0
    lassign [lindex $points [expr {$index - 1}]] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set position [expr {$line_step - $carried}]
    while {$position < $length} {
      set fraction [expr {$position / $length}]
      set input [drive_loads ${name}_$count [list $input] \
        [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
      incr count
      set position [expr {$position + $line_step}]
    }
    set carried [expr {$length - ($position - $line_step)}]
  }
  if {$carried > 10.0} {
    lassign [lindex $points 0] x y
    set input [drive_loads ${name}_$count [list $input] $x $y]
  }
  return $input
}

proc port_point {name} {
  global block
  return [center_um [[$block findBTerm $name] getBBox]]
}

# ----------------------------------------------------------------------------
# Floorplan figures
# ----------------------------------------------------------------------------
# The spine lies between the two slice rows, and the trunk of clk_core runs
# down the channel between the two middle slice columns.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ase_slice"} {
    regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index
    dict set slices $index $inst
  }
}
set north_bottom 1e9
set south_top    0
set slice_lefts  {}
set slice_rights {}
dict for {index inst} $slices {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu))}]
  } else {
    set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
  }
  lappend slice_lefts  [expr {[$box xMin] / double($dbu)}]
  lappend slice_rights [expr {[$box xMax] / double($dbu)}]
}
set spine_y [expr {($north_bottom + $south_top) / 2.0}]

set die_center [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}]
set channel_x  $die_center
set best 1e9
foreach right [lsort -real -unique $slice_rights] {
  foreach left [lsort -real -unique $slice_lefts] {
    if {$left > $right && $left - $right < 20.0 && abs(($left + $right) / 2.0 - $die_center) < $best} {
      set best [expr {abs(($left + $right) / 2.0 - $die_center)}]
      set channel_x [expr {($left + $right) / 2.0}]
    }
  }
}
puts [format "flow: 8_cts spine at y %.1f, clk_core trunk at x %.1f" $spine_y $channel_x]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
set core_net    [$block findNet clk_core]
set slice_gates [dict create]
set entry_gates [dict create]
foreach iterm [$core_net getITerms] {
  set name [[$iterm getInst] getName]
  if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  regexp {g_slice\\?\[(\d+)\\?\]} $name -> index
  if {[string match *u_response_buffer* $name]} {
    dict lappend entry_gates $index $iterm
  } else {
    dict set slice_gates $index $iterm
  }
}

# The synchronizers of the power control inputs stand in the channel north
# of the spine, beside their ports. The register tree reached them 65 ps
# late at SS through a long leaf, so they get a line from the trunk instead.
set channel_regs {}
foreach iterm [$core_net getITerms] {
  if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] && [lindex [center_um [$iterm getBBox]] 1] > $north_bottom + 5.0} {
    lappend channel_regs $iterm
  }
}
puts "flow: 8_cts [llength $channel_regs] registers in the channel north of the spine"

# ----------------------------------------------------------------------------
# Stream port registers
# ----------------------------------------------------------------------------
# The budgets of the operation and response ports count from the mean clock
# arrival of the top's registers. Inside the register tree the dispatch grant
# registers were clocked 72 ps before that mean, which the operation input
# path could not afford. The registers at these ports therefore get trees of
# their own, one for the registers that capture the inputs and one for those
# that drive the outputs, each below one driver, and both are balanced like
# every other group. A register on both sides goes with the outputs.
proc port_registers {pins} {
  global core_net channel_regs
  set found {}
  foreach pin $pins {
    if {[catch {$pin instance} sta_inst] || $sta_inst eq "NULL" || $sta_inst eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $sta_inst]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] eq $core_net && $clock_pin ni $channel_regs && $clock_pin ni $found} {
      lappend found $clock_pin
    }
  }
  return $found
}
set port_outputs [port_registers [get_fanin -to [get_ports {op_ready rsp_valid rsp_data[*]}] -startpoints_only -flat]]
set port_inputs {}
foreach iterm [port_registers [get_fanout -from [get_ports {op_valid op_data[*] rsp_ready}] -endpoints_only -flat]] {
  if {$iterm ni $port_outputs} {
    lappend port_inputs $iterm
  }
}

# The tree builder skips a net that a buffer of its own list drives, so
# these drivers are BUFx10.
set port_drivers {}
foreach side {inputs outputs} {
  set iterms [set port_$side]
  lassign [centroid $iterms] x y
  set input [drive_loads clkbuf_port_$side $iterms $x $y BUFx10_ASAP7_75t_L]
  dict set port_drivers $side $input
  puts [format "flow: 8_cts %d stream port registers on the %s, driver at (%.1f, %.1f)" [llength $iterms] $side $x $y]
}

# DMA stage 1 takes the reset synchronizer beside it
set dma_net    [$block findNet clk_dma]
set dma_groups [dict create]
foreach iterm [$dma_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[regexp {u_dma_stage(\d)} [[$iterm getInst] getName] -> stage]} {
    dict lappend dma_groups $stage $iterm
  } else {
    dict lappend dma_groups 1 $iterm
  }
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
# The tree builder buffers the nets of registers: the top's own registers on
# clk_core, each response buffer entry and each DMA stage. The clock gates
# are taken off clk_core while it runs, because it would balance them as
# macros with chains of delay buffers, and they are hung on the hand-built
# distribution below instead. The sinks of clk_dma are taken off as well,
# so that the clock net repair leaves that net to the distribution.
set gate_pins [concat [dict values $slice_gates] {*}[dict values $entry_gates]]
set dma_pins  [concat {*}[dict values $dma_groups]]
foreach iterm [concat $gate_pins $dma_pins $channel_regs [dict values $port_drivers]] {
  $iterm disconnect
}

# The tree builder finds no net by a name with brackets, so the gated nets
# of the response buffer entries are renamed first.
set tree_nets [list clk_core]
foreach input [dict values $port_drivers] {
  lappend tree_nets [[[[$input getInst] findITerm Y] getNet] getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [regexp {u_response_buffer|u_dma_stage} [$inst getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {[regexp {g_slice\\?\[(\d+)\\?\].*g_entry\\?\[(\d+)\\?\]} [$net getName] -> slice entry]} {
      $net rename entry_clk_${slice}_$entry
    }
    lappend tree_nets [$net getName]
  }
}
# Clock buffers are LVT, so the long-wire repair may not take SLVT cells.
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets
unset_dont_use $slvt_cells

set regs_inputs {}
foreach iterm [$core_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend regs_inputs $iterm
  }
}
foreach iterm [concat $gate_pins $channel_regs [dict values $port_drivers]] {
  $iterm connect $core_net
}
foreach iterm $dma_pins {
  $iterm connect $dma_net
}

# ----------------------------------------------------------------------------
# Far registers
# ----------------------------------------------------------------------------
# In signoff-08 the tree builder hung a lone register 80 um from its leaf
# buffer, and its clock pin read 71.3 ps at TT against 60. A register more
# than 40 um from its leaf buffer moves to the nearest leaf buffer of the
# same tree, which sits as many buffers down. Where no leaf buffer of the
# tree is nearer, the register gets a leaf buffer of its own beside it,
# driven by the net that drives its old leaf buffer. In signoff-14 such a
# register (u_merge/skid_valid) read 64.9 ps at TT 68 um from its leaf
# buffer and was the latest port register by 49.8 ps. Load cells stay
# where the tree builder put them.
set leaves {}
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> tree]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaves [list $tree $net {*}[[$iterm getInst] getLocation]]
    }
  }
}
set far_limit [expr {40 * $dbu}]
set moved 0
set own   0
foreach leaf $leaves {
  lassign $leaf tree net leaf_x leaf_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![[$inst getMaster] isSequential]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$distance <= $far_limit} {
      continue
    }
    set nearest $net
    set nearest_distance $distance
    foreach other $leaves {
      lassign $other other_tree other_net other_x other_y
      set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$other_tree eq $tree && $other_distance < $nearest_distance} {
        set nearest $other_net
        set nearest_distance $other_distance
      }
    }
    if {$nearest ne $net} {
      $iterm disconnect
      $iterm connect $nearest
      incr moved
      puts [format "flow: 8_cts %s moved from %s (%.1f um) to %s (%.1f um)" [$inst getName] \
        [$net getName] [expr {$distance / double($dbu)}] [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
      continue
    }

    # Own leaf buffer, a sibling of the old one
    set leaf_buffer [[lindex [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0] getInst]
    set parent [[lindex [lmap other [$leaf_buffer getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}] 0] getNet]
    set input [drive_loads [$leaf_buffer getName]_far_$own [list $iterm] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [[$leaf_buffer getMaster] getName]]
    $input disconnect
    $input connect $parent
    incr own
    puts [format "flow: 8_cts %s given a leaf buffer of its own, %.1f um from %s" [$inst getName] \
      [expr {$distance / double($dbu)}] [$leaf_buffer getName]]
  }
}
puts "flow: 8_cts $moved far registers moved to a nearer leaf buffer, $own given a leaf buffer of their own"

# ----------------------------------------------------------------------------
# Slice clocks
# ----------------------------------------------------------------------------
# Each slice's clock gate is moved to the slice's clock pin, and a buffer
# beside the pin drives it, so that the pin sees a sharp edge. The gates of
# a north and a south slice share a column driver on the spine, and each
# column has a line of its own from the middle of the spine.
set columns [dict create]
dict for {index gate_pin} $slice_gates {
  set slice_pin [[dict get $slices $index] findITerm clk_core]
  lassign [center_um [$slice_pin getBBox]] pin_x pin_y

  set gate   [$gate_pin getInst]
  set width  [expr {[[$gate getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$gate getMaster] getHeight] / double($dbu)}]
  set side   [expr {$pin_y > $spine_y ? -1 : 1}]
  set gate_y [expr {$side < 0 ? $pin_y - 4.0 * $height : $pin_y + 3.0 * $height}]
  $gate setLocation [expr {round(($pin_x - $width / 2.0) * $dbu)}] [expr {round($gate_y * $dbu)}]

  drive_loads clkbuf_slice_$index [list $slice_pin] $pin_x [expr {$pin_y + $side * 1.5 * $height}]
  dict lappend columns [format %.1f $pin_x] $gate_pin
}

set trunk_loads {}
set column 0
foreach pin_x [lsort -real [dict keys $columns]] {
  lappend trunk_loads [buffer_line clkbuf_column_$column [dict get $columns $pin_x] \
    [list [list $channel_x $spine_y] [list $pin_x $spine_y]]]
  incr column
}

# ----------------------------------------------------------------------------
# Response buffer entries
# ----------------------------------------------------------------------------
# The four entry gates of each slice's response buffer stand together and
# get one driver, and the drivers on each side of the trunk share a line.
# The lines start beside the root of the register tree, so that an entry
# register sits as many buffers down as any other register. Fed from the
# trunk, the entries needed ten delay buffers at SS and were then 56 ps
# early at FF.
set entry_inputs [dict create]
set entry_sides  [dict create]
dict for {index gate_pins} $entry_gates {
  lassign [centroid $gate_pins] x y
  set input [drive_loads clkbuf_entry_$index $gate_pins $x $y]
  dict set entry_inputs $index $input
  dict lappend entry_sides [expr {$x < $channel_x ? "west" : "east"}] $input
}
set root_loads [concat $regs_inputs [dict values $port_drivers]]
dict for {side inputs} $entry_sides {
  lassign [centroid $inputs] x y
  lappend root_loads [buffer_line clkbuf_entry_$side $inputs [list [list $channel_x $spine_y] [list $x $y]]]
}

# ----------------------------------------------------------------------------
# clk_core trunk
# ----------------------------------------------------------------------------
# The trunk runs from the port down the channel to the spine, where it feeds
# the slice columns and the root of the register tree with the entry lines.
set regs_input [lindex $regs_inputs 0]
lappend trunk_loads [drive_loads clkbuf_core_regs $root_loads $channel_x $spine_y]

lassign [centroid $channel_regs] x y
set channel_input [buffer_line clkbuf_channel $channel_regs [list [list $channel_x $spine_y] [list $channel_x $y] [list $x $y]]]
lappend trunk_loads $channel_input

lassign [port_point clk_core] port_x port_y
buffer_line clkbuf_core_trunk $trunk_loads \
  [list [list $port_x $port_y] [list $channel_x [expr {$port_y - 10.0}]] [list $channel_x $spine_y]]

# ----------------------------------------------------------------------------
# clk_dma
# ----------------------------------------------------------------------------
# Stage 1 stands at the west end of the spine and stage 3 at the east end.
# Both are port registers, so the port's clock goes to the middle first and
# returns to each end along lines of the same length.
lassign [port_point clk_dma] dma_port_x dma_port_y
set dma_inputs {}
dict for {stage iterms} $dma_groups {
  lassign [centroid $iterms] x y
  lappend dma_inputs [buffer_line clkbuf_dma_stage$stage $iterms \
    [list [list $channel_x $dma_port_y] [list $x $dma_port_y] [list $x $y]]]
}
buffer_line clkbuf_dma_trunk $dma_inputs [list [list $dma_port_x $dma_port_y] [list $channel_x $dma_port_y]]

# ----------------------------------------------------------------------------
# Latency balance
# ----------------------------------------------------------------------------
# Every group of registers is brought to the latest group's mean arrival at
# SS by delay buffers in front of its driver. A slice counts its pin's
# arrival plus the mean clock latency of its own registers, so that its
# registers and the top's registers at its ports are clocked together.
set slice_delay [slice_register_latency $::env(FLOW_SLICE_VIEWS)]
puts [format "flow: 8_cts slice register latency %.1f ps at SS" $slice_delay]

set_propagated_clock [all_clocks]

set core_groups [list regs $regs_input]
dict for {side input} $port_drivers {
  lappend core_groups port_$side $input
}
dict for {index input} $entry_inputs {
  lappend core_groups entry_$index $input
}
dict for {index gate_pin} $slice_gates {
  lappend core_groups slice_$index $gate_pin
}
lappend core_groups channel $channel_input
balance_groups 8_cts clk_core $core_groups 6.0 placement

set dma_groups_balanced {}
foreach iterm [concat {*}[dict values $dma_groups]] {
  lappend dma_groups_balanced "dma[string map {/ _ $ {} \\ {} [ {} ] {}} [[$iterm getInst] getName]]" $iterm
}
balance_groups 8_cts clk_dma $dma_groups_balanced 6.0 placement
save_clock_groups [dict create clk_core $core_groups clk_dma $dma_groups_balanced]

