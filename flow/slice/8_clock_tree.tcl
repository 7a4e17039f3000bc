# ============================================================================
# 8_clock_tree.tcl
# Slice clock tree with a balanced port register branch
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set tree_buffer   BUFx12_ASAP7_75t_L
set branch_buffer BUFx12f_ASAP7_75t_L
set delay_buffer  BUFx4_ASAP7_75t_L

proc location_um {inst} {
  global dbu
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# The registers that launch the output ports and capture the input ports.
# The top times its own registers at these ports against one insertion
# delay of the slice, so they are kept in a narrow band at the mean of the
# other registers. The scan ports are left out, because the chains reach
# every register. The power ports must stay out of the fanin query, which
# crashes on them.
set functional_inputs  {}
set functional_outputs {}
foreach port [get_ports -filter "direction==input"] {
  if {[get_name $port] ne "clk_core" && ![string match scan_* [get_name $port]]} {
    lappend functional_inputs $port
  }
}
foreach port [get_ports -filter "direction==output"] {
  if {![string match scan_* [get_name $port]]} {
    lappend functional_outputs $port
  }
}

set port_pins {}
set port_insts {}
foreach cell [concat [get_fanin -to $functional_outputs -flat -startpoints_only -only_cells] \
                     [get_fanout -from $functional_inputs -flat -endpoints_only -only_cells]] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst in $port_insts || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  lappend port_insts $inst
  lappend port_pins [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
}
puts "flow: 8_cts [llength $port_insts] port registers"

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------
# The port registers get a driver and a net of their own, and the tree
# builder buffers that net apart from clk_core. The driver's input is kept
# off clk_core while it runs, or the driver would be balanced as a sink.
# The driver starts as a BUFx12f, because the tree builder skips a net that
# one of its own buffers drives.
set core_net [$block findNet clk_core]
set port_x 0.0
set port_y 0.0
foreach inst $port_insts {
  lassign [location_um $inst] x y
  set port_x [expr {$port_x + $x / [llength $port_insts]}]
  set port_y [expr {$port_y + $y / [llength $port_insts]}]
}
set port_buffer [insert_buffer -buffer_cell $branch_buffer -load_pins $port_pins \
  -location [list $port_x $port_y] -buffer_name clkbuf_port -net_name port_clk]
set port_driver [sta::sta_to_db_inst $port_buffer]
set port_input [$port_driver findITerm A]
set port_net   [[$port_driver findITerm Y] getNet]
$port_input disconnect

clock_tree_synthesis \
  -clk_nets [list clk_core [$port_net getName]] \
  -root_buf $tree_buffer \
  -buf_list $tree_buffer \
  -sink_clustering_enable \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Port branch
# ----------------------------------------------------------------------------
# The branch starts beside the root buffer of the register tree, so that
# both share the wire from the clock pin and differ only below the root.
set root ""
foreach iterm [$core_net getITerms] {
  if {![$iterm isOutputSignal]} {
    set root [$iterm getInst]
  }
}
lassign [$root getLocation] root_x root_y
$port_driver setLocation [expr {$root_x + [[$root getMaster] getWidth]}] $root_y
$port_input connect $core_net
puts [format "flow: 8_cts port branch from (%.2f, %.2f) beside %s" {*}[location_um $port_driver] [$root getName]]

# ----------------------------------------------------------------------------
# Port branch balance
# ----------------------------------------------------------------------------
# Delay buffers go in front of the branch driver while the port registers
# at SS are early by more than one buffer's delay, and the driver is then
# sized to bring their mean nearest to the mean of the other registers. The
# delay of a buffer is taken from each pass, because a long chain spreads
# in legalization. The SRAMs are left out of the mean, as in the port
# budgets.
set core_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$inst ni $port_insts && ![[$inst getMaster] isBlock]} {
    lappend core_clock_pins $pin
  }
}

# Mean and spread of the late arrivals at SS and the early ones at FF
proc arrival_figures {pins} {
  set late {}
  set early {}
  foreach pin $pins {
    lappend late  [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  set count [llength $pins]
  return [list [expr {[tcl::mathop::+ {*}$late] / $count}] \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
    [expr {[tcl::mathop::+ {*}$early] / $count}] \
    [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set port_late [lindex [arrival_figures $port_pins] 0]
set core_late [lindex [arrival_figures $core_clock_pins] 0]
puts [format "flow: 8_cts port registers %.1f ps, other registers %.1f ps at SS before the delay buffers" $port_late $core_late]

# BUFx4 at SS, first guess
set buffer_delay 36.0
set delay_count  0
for {set pass 1} {$pass <= 3} {incr pass} {
  set count [expr {int(floor(($core_late - $port_late) / $buffer_delay))}]
  if {$count <= 0} {
    break
  }
  lassign [location_um $port_driver] x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins -of_objects $port_buffer -filter "direction==input"] \
      -location [list $x $y] -buffer_name delaybuf_port -net_name delaybuf_port_net
  }
  incr delay_count $count
  detailed_placement
  estimate_parasitics -placement

  set last_port $port_late
  set last_core $core_late
  set port_late [lindex [arrival_figures $port_pins] 0]
  set core_late [lindex [arrival_figures $core_clock_pins] 0]
  set buffer_delay [expr {max(10.0, (($port_late - $last_port) - ($core_late - $last_core)) / $count)}]
  puts [format "flow: 8_cts pass %d %d delay buffers, port registers %.1f ps, other registers %.1f ps at SS, %.1f ps a buffer" \
    $pass $delay_count $port_late $core_late $buffer_delay]
}

set best_cell ""
set best_offset 0.0
foreach cell {BUFx24 BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2} {
  replace_cell $port_buffer ${cell}_ASAP7_75t_L
  set offset [expr {[lindex [arrival_figures $port_pins] 0] - [lindex [arrival_figures $core_clock_pins] 0]}]
  if {$best_cell eq "" || abs($offset) < abs($best_offset)} {
    set best_cell ${cell}_ASAP7_75t_L
    set best_offset $offset
  }
}
replace_cell $port_buffer $best_cell
detailed_placement
estimate_parasitics -placement

lassign [arrival_figures $port_pins] port_late port_spread port_early port_early_spread
lassign [arrival_figures $core_clock_pins] core_late core_spread core_early core_early_spread
puts [format "flow: 8_cts port branch %d delay buffers, driver %s" $delay_count $best_cell]
puts [format "flow: 8_cts port registers %.1f ps (spread %.1f) at SS, %.1f ps (spread %.1f) at FF" \
  $port_late $port_spread $port_early $port_early_spread]
puts [format "flow: 8_cts other registers %.1f ps (spread %.1f) at SS, %.1f ps (spread %.1f) at FF" \
  $core_late $core_spread $core_early $core_early_spread]
