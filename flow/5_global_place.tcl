# ============================================================================
# 5_global_place.tcl
# Timing-driven global placement and electrical repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 4_scan.odb

set density [dict get {ase_slice 0.60 ase_top 0.50} $level]

# ----------------------------------------------------------------------------
# Slice outputs
# ----------------------------------------------------------------------------
# Every slice output of the top must reach its clamp gate with no cell in
# between (check_slice_outputs). Buffers that synthesis left on these nets
# are taken out, and the nets are marked do-not-touch, which the database
# keeps for the placer and for every repair of the later stages. Each
# buffer's loads are moved onto the slice net by hand, because
# remove_buffers takes every buffer of the design when it finds none of
# the instances that it is given.
if {$level eq "ase_top"} {
  set removed 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set buffers {}
    foreach pin [slice_output_pins] {
      foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
          lappend buffers $iterm
        }
      }
    }
    if {[llength $buffers] == 0} {
      break
    }
    foreach input $buffers {
      set buffer [$input getInst]
      set output ""
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        }
      }
      if {$output eq "" || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
        error "place: buffer [$buffer getName] on a slice output cannot be taken out"
      }
      foreach load [$output getITerms] {
        if {[$load getInst] ne $buffer} {
          $load disconnect
          $load connect [$input getNet]
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    }
  }

  set kept 0
  foreach pin [slice_output_pins] {
    [$pin getNet] setDoNotTouch 1
    incr kept
  }
  puts "flow: 5_global_place $removed buffers removed from slice outputs, $kept slice output nets kept as they are"
  check_slice_outputs 5_global_place_start
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1

# The top moves its clamps to the slice pins before repair
if {$level eq "ase_top"} {
  source [file join [file dirname [info script]] top 5_clamps.tcl]
}

# ----------------------------------------------------------------------------
# Top port buffers at their pins
# ----------------------------------------------------------------------------
# Timing-driven placement pulled the operation input buffers up to 150 um
# into the spine, and the port's driving cell then took 177 ps over the
# wire, with a 277 ps slew. Each port buffer of the top is put at the core
# edge beside its pin before repair, and repair buffers the wire behind it.
if {$level eq "ase_top"} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]

  # Timing-driven placement replaced the pin buffers of 65 operation inputs
  # and 13 response outputs with wire repeaters in the spine (signoff-06),
  # and those pins then drove 150 um of channel wire alone. Every port with
  # loads and no pin buffer gets one again, placed at its pin below.
  set dbu      [$block getDbUnitsPerMicron]
  set restored 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk_core clk_dma}
        || [string match scan_* [$bterm getName]] || $net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    set prefix [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[regexp "^${prefix}(_pin)?\[0-9\]+\$" [[$iterm getInst] getName]]} {
        set buffered 1
      }
    }
    if {!$buffered} {
      set box [$bterm getBBox]
      incr restored
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
        -buffer_name ${prefix}_pin$restored -net_name ${prefix}_pin_net$restored \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  puts "flow: 5_global_place $restored pin buffers restored"

  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk_core clk_dma}} {
      continue
    }
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(input|output)(_pin)?[0-9]+$} [$inst getName]]} {
        continue
      }
      set master [$inst getMaster]
      set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "flow: 5_global_place $moved port buffers moved to their pins"

  # Setup repair removed the buffers of some operation inputs, and the pin
  # then drove 150 um of channel wire alone (468 ps of slew after
  # extraction). Hold repair later put its delay cells on such pin nets,
  # in front of the lane decode. The pin nets are therefore kept as they
  # are, with the buffer at the pin. Scan ports are left free, because
  # the chains are stitched to them later.
  set kept 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk_core clk_dma}
        || [string match scan_* [$bterm getName]] || $net eq "NULL"} {
      continue
    }
    $net setDoNotTouch 1
    incr kept
  }
  puts "flow: 5_global_place $kept port nets kept as placed"
}

estimate_parasitics -placement
report_stage_timing 5_global_place_initial

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# SLVT stays out of repair_design, so that only setup repair spends it.
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_flow_dont_use
repair_timing -setup -setup_margin 0 -repair_tns 100
estimate_parasitics -placement

report_stage_timing 5_global_place
check_slice_outputs 5_global_place

save_stage 5_global_place.odb
