# ============================================================================
# 8_cts.tcl
# Clock trees, propagated clocks and timing repair
# ============================================================================

source [file join [file dirname [info script]] post_cts.tcl]

load_stage 7_scan_chains.odb
set_flow_wire_rc

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Slice views at the top
# ----------------------------------------------------------------------------
# The top may have been placed on the slice's placement abstract. The slices
# are moved onto the routed view's master, whose outline and pins must match
# the placed ones exactly. The view is read under a name of its own, because
# the placed master keeps the name of its library.
if {$level eq "ase_top"} {
  set routed_lef $build_dir/ase_slice_routed.lef
  file copy -force $::env(FLOW_SLICE_VIEWS)/ase_slice.lef $routed_lef
  read_lef $routed_lef
  set routed [[$db findLib ase_slice_routed] findMaster ase_slice]

  proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
      set box [$mterm getBBox]
      lappend shapes [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $shapes]
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set placed [$inst getMaster]
    if {[$placed getName] ne "ase_slice" || $placed eq $routed} {
      continue
    }
    if {[$placed getWidth] != [$routed getWidth] || [$placed getHeight] != [$routed getHeight]} {
      error "cts: the routed slice view is not the size of the placed slice"
    }
    if {[pin_shapes $placed] ne [pin_shapes $routed]} {
      error "cts: the routed slice view has other pins than the placed slice"
    }
    $inst swapMaster $routed
    incr swapped
  }
  global_connect
  puts "flow: 8_cts $swapped slices moved onto the routed view"
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops. Their clock pins are taken off the clock before the
# tree is built and hung on the register tree after it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[string match fakeram_* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin
    $pin disconnect
  }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The top's distribution is laid out from the floorplan by its own script,
# which uses the tree builder only below it. The slice is left to the tree
# builder.
if {$level eq "ase_top"} {
  source [file join [file dirname [info script]] top 8_clock_tree.tcl]
} else {
  clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list BUFx12_ASAP7_75t_L \
    -sink_clustering_enable \
    -repair_clock_nets
}

# ----------------------------------------------------------------------------
# SRAMs onto register leaves
# ----------------------------------------------------------------------------
proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each leaf buffer that clocks registers, with its input net and place
proc register_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    foreach load [$output getITerms] {
      if {[regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
        lappend leaves [list [[$inst findITerm A] getNet] {*}[center [$inst getBBox]]]
        break
      }
    }
  }
  return $leaves
}

# The SRAM clock pins sit high on the macro edges, up to 55 um from the
# nearest leaf buffer. Wired to a leaf net, the SRAMs were clocked about
# 70 ps after the flops at FF, which cost over 2,000 hold buffers. Each SRAM
# gets a leaf buffer of its own next to its pin instead, fed from the net
# that feeds the nearest register leaf, so that it stands at the same depth.
set sram_buffer_gap 3.0
set leaves [register_leaves]
foreach pin $sram_clocks {
  lassign [center [$pin getBBox]] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best

  set macro    [$pin getInst]
  set side     [expr {$x < [lindex [center [$macro getBBox]] 0] ? -1 : 1}]
  set buffer_x [expr {$x / double($dbu) + $side * $sram_buffer_gap}]
  set buffer_y [expr {$y / double($dbu)}]
  set index    [lsearch -exact $sram_clocks $pin]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L \
    -load_pins [get_pins [$macro getName]/clk] -location [list $buffer_x $buffer_y] \
    -buffer_name clkbuf_sram_$index -net_name clknet_sram_$index
  puts [format "flow: 8_cts %s clock from %s, buffer at (%.1f, %.1f), %.1f um from the leaf" \
    [$macro getName] [$best getName] $buffer_x $buffer_y [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# ----------------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------------
# The port budgets count from the mean arrival at the registers, which only
# exists once the tree is built, so the constraints are read again.
estimate_parasitics -placement
read_clocked_constraints
report_stage_timing 8_cts_tree
report_stage_clocks 8_cts_tree

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Hold keeps 10 ps in hand at every corner, because a slice reads 4 to 6 ps
# worse inside the top than alone.
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_hold -hold_margin 10 -max_buffer_percent 30

detailed_placement
optimize_mirroring
check_placement -verbose
check_slice_outputs 8_cts

# ----------------------------------------------------------------------------
# Timing at SS and FF
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage_timing 8_cts
report_stage_clocks 8_cts
report_stage_cells 8_cts

# ----------------------------------------------------------------------------
# Placement abstract of the slice
# ----------------------------------------------------------------------------
# No slice uses the abstract's master after the swap above, but it stayed in
# the database beside the routed view's, and sign-off compared the slice's
# LEF with it (signoff-08). The master and its library are removed last,
# with nothing left to time in this session.
if {$level eq "ase_top"} {
  set abstract_lib [$db findLib ase_slice]
  if {$abstract_lib ne "NULL"} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getLib] eq $abstract_lib} {
        error "cts: [$inst getName] still uses the slice's placement abstract"
      }
    }
    foreach master [$abstract_lib getMasters] {
      odb::dbMaster_destroy $master
    }
    odb::dbLib_destroy $abstract_lib
    puts "flow: 8_cts placement abstract of the slice removed"
  }
}

save_stage 8_cts.odb
