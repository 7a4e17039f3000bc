# ============================================================================
# check_floorplan.tcl
# Placed design held to the floorplan and scan targets
# ============================================================================

# Run as: FLOW_LEVEL=ase_slice CHECK_DATABASE=file.odb openroad -exit check_floorplan.tcl
# CHECK_CHAINS=1 adds the chain items for a stitched database.
# Any failed item, a missing file or a Tcl error ends with a non-zero exit.

set failures 0

proc check {condition message} {
  global failures
  if {$condition} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

if {[catch {
  set level    $::env(FLOW_LEVEL)
  set database $::env(CHECK_DATABASE)
  if {![file exists $database]} {
    error "no database $database"
  }
  read_db $database
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]

  # --------------------------------------------------------------------------
  # Instances
  # --------------------------------------------------------------------------
  set macros    {}
  set cells     {}
  set all_area  0.0
  set unplaced  0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set all_area [expr {$all_area + $area}]
    if {[$master isBlock]} {
      lappend macros $inst
    } else {
      lappend cells $inst
    }
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  check [expr {$unplaced == 0}] "every instance placed ($unplaced not)"
  set core_area   [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {100.0 * $all_area / $core_area}]
  puts [format "info  die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
    [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]] $utilization]

  # --------------------------------------------------------------------------
  # Keep-outs
  # --------------------------------------------------------------------------
  # No standard cell comes within the row halo of a macro.
  set halo [dict get {ase_slice 2.0 ase_top 1.0} $level]
  set intrusions 0
  foreach macro $macros {
    set box [$macro getBBox]
    set keepout [list [expr {[$box xMin] - round(($halo - 0.001) * $dbu)}] \
                      [expr {[$box yMin] - round(($halo - 0.001) * $dbu)}] \
                      [expr {[$box xMax] + round(($halo - 0.001) * $dbu)}] \
                      [expr {[$box yMax] + round(($halo - 0.001) * $dbu)}]]
    foreach cell $cells {
      set cell_box [$cell getBBox]
      if {[$cell_box xMax] > [lindex $keepout 0] && [$cell_box xMin] < [lindex $keepout 2]
          && [$cell_box yMax] > [lindex $keepout 1] && [$cell_box yMin] < [lindex $keepout 3]} {
        incr intrusions
      }
    }
  }
  check [expr {$intrusions == 0}] "no cell within $halo um of a macro ($intrusions found)"

  # --------------------------------------------------------------------------
  # Pin sides
  # --------------------------------------------------------------------------
  proc pin_side {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
  }

  proc check_side {patterns side {low ""} {high ""}} {
    global block dbu
    set count  0
    set wrong  {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          incr count
          set box [$bterm getBBox]
          set along [expr {$side in {north south} ? ([$box xMin] + [$box xMax]) / 2.0 : ([$box yMin] + [$box yMax]) / 2.0}]
          if {[pin_side $bterm] ne $side
              || ($low ne "" && ($along < $low * $dbu || $along > $high * $dbu))} {
            lappend wrong [$bterm getName]
          }
          break
        }
      }
    }
    set span [expr {$low eq "" ? "" : [format " within %.1f-%.1f um" $low $high]}]
    check [expr {$count > 0 && [llength $wrong] == 0}] \
      "pins $patterns on the $side edge$span ($count pins, [llength $wrong] elsewhere)"
  }

  # --------------------------------------------------------------------------
  # Routing layers
  # --------------------------------------------------------------------------
  set tech       [[ord::get_db] getTech]
  set top_signal [dict get {ase_slice M6 ase_top M7} $level]
  set top_supply [dict get {ase_slice M6 ase_top M9} $level]
  set max_layer  [$block getMaxRoutingLayer]
  set max_level  [[$tech findLayer $top_signal] getRoutingLevel]
  check [expr {$max_layer == $max_level}] "flow routes signals up to $top_signal (level $max_layer)"

  set high_pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set pin_level [[$box getTechLayer] getRoutingLevel]
        set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply : $top_signal}]
        if {$pin_level > [[$tech findLayer $limit] getRoutingLevel]} {
          lappend high_pins [$bterm getName]
        }
      }
    }
  }
  check [expr {[llength $high_pins] == 0}] "pins on $top_signal or below, supply pins on $top_supply or below"

  set high_wires 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [$wire getTechVia]
          if {$via eq "NULL"} {
            set via [$wire getBlockVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$wire getTechLayer]
        }
        if {[$layer getRoutingLevel] > [[$tech findLayer $top_supply] getRoutingLevel]} {
          incr high_wires
        }
      }
    }
  }
  check [expr {$high_wires == 0}] "supply wires on $top_supply or below ($high_wires above)"

  # --------------------------------------------------------------------------
  # Scan flops
  # --------------------------------------------------------------------------
  # Every flop is a scan flop whose SE reaches scan_en, except the two stages
  # of each synchronizer at the top.
  proc driver_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set input [[$iterm getInst] findITerm A]
          if {$input ne "NULL"} {
            set next [$input getNet]
          }
        }
      }
      set net $next
    }
    return ""
  }

  set plain_flops 0
  set scan_flops  0
  set loose_enable 0
  foreach cell $cells {
    set master [[$cell getMaster] getName]
    if {[string match DFF* $master]} {
      incr plain_flops
    } elseif {[string match SDF* $master]} {
      incr scan_flops
      if {[driver_port [[$cell findITerm SE] getNet]] ne "scan_en"} {
        incr loose_enable
      }
    }
  }
  set synchronizer_flops [dict get {ase_slice 0 ase_top 8} $level]
  check [expr {$plain_flops == $synchronizer_flops}] \
    "plain flops only in synchronizers ($plain_flops plain, $scan_flops scan flops)"
  check [expr {$scan_flops > 0 && $loose_enable == 0}] "every scan enable reaches scan_en ($loose_enable do not)"

  # --------------------------------------------------------------------------
  # Scan chains
  # --------------------------------------------------------------------------
  # Stitched databases only (CHECK_CHAINS=1). Each of the level's own chains
  # is walked from scan_in along SI, through buffers and the output gate, to
  # scan_out. The slices' chains at the top are left to the shift simulation.
  if {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS)} {
    proc output_net {inst} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
      return "NULL"
    }

    proc scan_load {net} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend loads [$iterm getInst]
        }
      }
      return $loads
    }

    # The next net that holds a scan input or the chain's own port, behind
    # at most 64 buffers or gates
    proc chain_step {net port} {
      set pending [list $net]
      for {set depth 0} {$depth < 64 && [llength $pending] > 0} {incr depth} {
        set following {}
        foreach candidate $pending {
          if {[lsearch -exact [lmap bterm [$candidate getBTerms] {$bterm getName}] $port] >= 0} {
            return [list port $candidate]
          }
          if {$candidate ne $net && [llength [scan_load $candidate]] > 0} {
            return [list net $candidate]
          }
          foreach iterm [$candidate getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB|AND2)} [$master getName]]
                && [output_net [$iterm getInst]] ne "NULL"} {
              lappend following [output_net [$iterm getInst]]
            }
          }
        }
        set pending $following
      }
      return {}
    }

    proc walk_chain {index} {
      global block
      set net [[$block findBTerm "scan_in\[$index\]"] getNet]
      set flops {}
      while {[llength $flops] <= 100000} {
        set loads [scan_load $net]
        if {[llength $loads] > 1} {
          error "net [$net getName] feeds [llength $loads] scan inputs"
        }
        if {[llength $loads] == 1} {
          lappend flops [lindex $loads 0]
          set net [[lindex $loads 0] findITerm QN]
          set net [$net getNet]
          continue
        }
        set step [chain_step $net "scan_out\[$index\]"]
        if {[llength $step] == 0} {
          return [list broken $flops]
        }
        if {[lindex $step 0] eq "port"} {
          return [list complete $flops]
        }
        set net [lindex $step 1]
      }
      return [list endless $flops]
    }

    proc clock_port {inst} {
      set net [[$inst findITerm CLK] getNet]
      for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
          return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB|ICG)} [[$driver getMaster] getName]]} {
          return ""
        }
        set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
      }
      return ""
    }

    # The first cell ahead of a port that is not a buffer
    proc port_source {net} {
      for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
          return $driver
        }
        set net [[$driver findITerm A] getNet]
      }
      return ""
    }

    set chain_bits [dict get {ase_slice {0 1 2 3} ase_top {32 33 34 35 36 37}} $level]
    set on_chains [dict create]
    set lengths   [dict create]
    foreach index $chain_bits {
      set source [port_source [[$block findBTerm "scan_out\[$index\]"] getNet]]
      set driver [expr {$source eq "" ? "none" : [[$source getMaster] getName]}]
      lassign [walk_chain $index] state flops
      if {$state ne "complete" && [llength $flops] == 0 && [string match TIE* $driver]} {
        puts "info  scan_out\[$index\] tied low, no chain"
        continue
      }
      set clocks [lsort -unique [lmap flop $flops {clock_port $flop}]]
      check [expr {$state eq "complete" && [llength $flops] > 0 && [llength $flops] <= 1300}] \
        "chain $index from scan_in to scan_out, [llength $flops] flops of at most 1300 ($state)"
      check [expr {[llength $clocks] == 1 && [lindex $clocks 0] ne ""}] "chain $index on one clock ($clocks)"
      dict lappend lengths [lindex $clocks 0] [llength $flops]
      foreach flop $flops {
        dict incr on_chains $flop
      }
      if {$level eq "ase_top"} {
        set gated [expr {[string match AND2* $driver]
                         && "scan_en" in [list [driver_port [[$source findITerm A] getNet]] \
                                               [driver_port [[$source findITerm B] getNet]]]}]
        check $gated "scan_out\[$index\] gated with scan_en ($driver)"
      }
    }
    set twice [llength [lsearch -all -exact -not [dict values $on_chains] 1]]
    check [expr {[dict size $on_chains] == $scan_flops && $twice == 0}] \
      "every scan flop on one chain ([dict size $on_chains] of $scan_flops, $twice more than once)"
    dict for {clock counts} $lengths {
      set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
      check [expr {$spread <= 1}] "chains on $clock balanced ($counts)"
    }
  } else {
    puts "info  scan chains not walked, the database is not stitched yet"
  }

  # --------------------------------------------------------------------------
  # Slice
  # --------------------------------------------------------------------------
  if {$level eq "ase_slice"} {
    # 54% is planned from the synthesized cells with scan flops counted.
    # Placement removes synthesis buffers (half a point) and repair adds port
    # buffers and repeaters, up to three points before the clock tree.
    check [expr {$utilization >= 53.0 && $utilization <= 57.0}] \
      [format "utilization %.1f%% within 53.0%% to 57.0%%" $utilization]

    # Macro row along the north edge, west to east. The west macro of each
    # pair is mirrored so that both face their shared channel.
    set row {
      bank0     *g_bank*0*.u_sram/u_macro   MY
      bank1     *g_bank*1*.u_sram/u_macro   R0
      inline    u_inline/u_sram/u_macro     MY
      directory u_directory/u_sram/u_macro  R0
      bank2     *g_bank*2*.u_sram/u_macro   MY
      bank3     *g_bank*3*.u_sram/u_macro   R0
    }
    check [expr {[llength $macros] == 6}] "six macros ([llength $macros])"
    set previous ""
    foreach {role pattern orient} $row {
      set found [lsearch -all -inline -glob [lmap macro $macros {$macro getName}] $pattern]
      if {[llength $found] != 1} {
        check 0 "$role matches one macro ($pattern)"
        continue
      }
      set inst [$block findInst [lindex $found 0]]
      set box  [$inst getBBox]
      check [expr {[$inst getOrient] eq $orient}] "$role orientation [$inst getOrient], expected $orient"
      check [expr {[$box yMax] == [$core yMax]}] "$role flush with the north core edge"
      if {$previous ne ""} {
        set gap [microns [expr {[$box xMin] - [$previous xMax]}]]
        if {$orient eq "R0"} {
          check [expr {$gap >= 10.0}] [format "$role faces its pair across a %.2f um channel" $gap]
        } else {
          check [expr {$gap >= 0.0 && $gap < 0.054}] [format "$role backs onto the pair before it (%.3f um)" $gap]
        }
      }
      set previous $box
    }

    check_side {disp_* resp_* ctl_* clk_core rst_n scan_*} south
    set width [microns [$die dx]]

    # Whole M5 pitches and sites, so that the pins meet the top's M5 tracks
    set width_steps [expr {[$die dx] / double(round(0.432 * $dbu))}]
    check [expr {$width_steps == round($width_steps)}] \
      [format "die width %.3f um, a whole multiple of 0.432 um (48 nm M5 pitch and 54 nm site)" $width]
    check_side {disp_*} south 0 [expr {0.5 * $width}]
    check_side {resp_*} south [expr {0.5 * $width}] $width
  }

  # --------------------------------------------------------------------------
  # Top
  # --------------------------------------------------------------------------
  if {$level eq "ase_top"} {
    check [expr {[llength $macros] == 8}] "eight slices ([llength $macros])"

    # Rows of four, north in R0 and south in MX, port edges to the spine
    set north {}
    set south {}
    foreach macro $macros {
      if {[[$macro getBBox] yMin] > ([$die yMin] + [$die yMax]) / 2} {
        lappend north $macro
        check [expr {[$macro getOrient] eq "R0"}] "[$macro getName] in the north row in R0"
      } else {
        lappend south $macro
        check [expr {[$macro getOrient] eq "MX"}] "[$macro getName] in the south row in MX"
      }
    }

    # Plain channels of at most 12 um between columns and along the edges
    foreach row [list $north $south] {
      set boxes [lsort -integer -index 0 [lmap macro $row {
        set box [$macro getBBox]
        list [$box xMin] [$box xMax] [$box yMin] [$box yMax]
      }]]
      set edges [list [$die xMin]]
      foreach box $boxes {
        lappend edges [lindex $box 0] [lindex $box 1]
      }
      lappend edges [$die xMax]
      foreach {left right} $edges {
        set gap [microns [expr {$right - $left}]]
        check [expr {$gap > 0.0 && $gap <= 12.0}] [format "channel %.2f um at x %.1f" $gap [microns $left]]
      }
    }
    set north_bottom [tcl::mathfunc::min {*}[lmap macro $north {[$macro getBBox] yMin}]]
    set south_top    [tcl::mathfunc::max {*}[lmap macro $south {[$macro getBBox] yMax}]]
    set spine [microns [expr {$north_bottom - $south_top}]]
    check [expr {$spine >= 60.0 && $spine <= 68.0}] [format "spine %.2f um high" $spine]
    set north_gap [microns [expr {[$die yMax] - [tcl::mathfunc::max {*}[lmap macro $north {[$macro getBBox] yMax}]]}]]
    set south_gap [microns [expr {[tcl::mathfunc::min {*}[lmap macro $south {[$macro getBBox] yMin}]] - [$die yMin]}]]
    check [expr {$north_gap <= 12.0 && $south_gap <= 12.0}] \
      [format "edge channels %.2f um north and %.2f um south" $north_gap $south_gap]

    # Pins by interface
    set columns  [lsort -integer [lmap macro $north {[$macro getBBox] xMin}]]
    set middle_low  [microns [lindex $columns 1]]
    set middle_high [microns [expr {[lindex $columns 2] + [[[lindex $north 0] getBBox] getDX]}]]
    set spine_low   [microns $south_top]
    set spine_high  [microns $north_bottom]
    check_side {op_* rsp_*} north $middle_low $middle_high
    check_side {pm_* clk_core rst_core_n} north
    check_side {dma_i_* clk_dma rst_dma_n} west $spine_low $spine_high
    check_side {dma_o_*} east $spine_low $spine_high
    check_side {scan_*} south

    # Clamp gates alone on the slice outputs
    # The UPF isolates every slice output at a gate of the slice's own clamp.
    # Any other load on a slice output net, or a second one, reads the pin
    # ahead of its isolation and floats while the slice is off. Buffers that
    # the placer puts on these nets take the clamp's name, so a clamp gate is
    # a cell of the slice's u_clamp with more than one input.
    proc input_count {inst} {
      set inputs 0
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          incr inputs
        }
      }
      return $inputs
    }

    set slice_outputs 0
    set kept_outputs  0
    set other_loads   0
    set other_masters [dict create]
    foreach macro $macros {
      set prefix [regsub {u_slice$} [$macro getName] u_clamp/]
      foreach pin [$macro getITerms] {
        set net [$pin getNet]
        if {![$pin isOutputSignal] || $net eq "NULL"} {
          continue
        }
        incr slice_outputs
        if {[$net isDoNotTouch]} {
          incr kept_outputs
        }
        set gates 0
        foreach iterm [$net getITerms] {
          if {$iterm eq $pin} {
            continue
          }
          set inst [$iterm getInst]
          if {$gates == 0 && [input_count $inst] > 1
              && [string equal -length [string length $prefix] $prefix [$inst getName]]} {
            incr gates
          } else {
            incr other_loads
            dict incr other_masters [[$inst getMaster] getName]
          }
        }
        set ports [llength [$net getBTerms]]
        if {$ports > 0} {
          incr other_loads $ports
          dict incr other_masters port $ports
        }
      }
    }
    if {$other_loads > 0} {
      puts "info  other loads on slice outputs by cell: $other_masters"
    }
    check [expr {$slice_outputs > 0 && $other_loads == 0}] \
      "slice outputs read by their clamp gates alone ($slice_outputs nets, $other_loads other loads)"
    check [expr {$slice_outputs > 0 && $kept_outputs == $slice_outputs}] \
      "slice output nets marked do-not-touch ($kept_outputs of $slice_outputs)"

    # Clamps at their slice's port edge
    # The clamps have no fence. Each clamp gate, a cell of the clamp that
    # reads a slice output, must sit in the half of the spine next to its
    # own slice and within the slice's width plus one channel. Repair
    # buffers on the clamp enable are not clamp gates.
    proc reads_slice_output {net} {
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [[[$pin getInst] getMaster] isBlock]} {
          return 1
        }
      }
      return 0
    }

    set spine_middle [expr {($north_bottom + $south_top) / 2}]
    for {set slice 0} {$slice < 8} {incr slice} {
      # Hierarchical synthesis keeps the brackets escaped in the names
      set macro [$block findInst "g_slice\\\[$slice\\\].u_slice"]
      if {$macro eq "NULL"} {
        check 0 "slice $slice found"
        continue
      }
      set macro_box [$macro getBBox]
      set low  [expr {[$macro_box xMin] - round(12.0 * $dbu)}]
      set high [expr {[$macro_box xMax] + round(12.0 * $dbu)}]
      set prefix "g_slice\\\[$slice\\\].u_clamp/"
      set gates  0
      set astray 0
      foreach cell $cells {
        if {![string equal -length [string length $prefix] $prefix [$cell getName]]} {
          continue
        }
        set is_gate 0
        foreach iterm [$cell getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
              && [reads_slice_output [$iterm getNet]]} {
            set is_gate 1
          }
        }
        if {!$is_gate} {
          continue
        }
        incr gates
        set box [$cell getBBox]
        set in_half [expr {$slice < 4 ? [$box yMin] >= $spine_middle && [$box yMax] <= $north_bottom
                                      : [$box yMax] <= $spine_middle && [$box yMin] >= $south_top}]
        if {!$in_half || [$box xMin] < $low || [$box xMax] > $high} {
          incr astray
        }
      }
      check [expr {$gates > 0 && $astray == 0}] \
        "clamp gates of slice $slice in the spine half at its port edge ($gates gates, $astray elsewhere)"
    }

    # Cells of each region inside it
    foreach region [$block getRegions] {
      set outside 0
      set members [$region getRegionInsts]
      foreach group [$region getGroups] {
        lappend members {*}[$group getInsts]
      }
      foreach inst $members {
        set inside 0
        set box [$inst getBBox]
        foreach boundary [$region getBoundaries] {
          if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax]
              && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
            set inside 1
          }
        }
        if {!$inside} {
          incr outside
        }
      }
      check [expr {[llength $members] > 0 && $outside == 0}] \
        "region [$region getName] holds its [llength $members] cells ($outside outside)"
    }
  }
} message]} {
  puts "FAIL  $message"
  incr failures
}

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
