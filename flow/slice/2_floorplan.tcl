# ============================================================================
# 2_floorplan.tcl
# Slice outline, macro row, pins and taps
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

load_stage 1_synth.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------
# Flops are counted as the scan flops that replace them before placement, so
# that the placed slice, not the synthesized one, sits at the target.
set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# ----------------------------------------------------------------------------
# Outline from utilization
# ----------------------------------------------------------------------------
# Utilization counts cells, taps and macros over the core. Taps alternate
# between rows at the tap pitch, and each row has two end caps, two more in
# each cut at the macro row.
set utilization 0.54
set aspect      [expr {135.0 / 165.0}]
set site_width  0.054
set row_height  0.270
set margin      1.080
set tap_pitch   25.0
set tap_master  [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set tap_area    [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]

set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 4} {incr pass} {
  set core_width  [expr {sqrt($core_area / $aspect)}]
  set core_height [expr {$core_area / $core_width}]
  set tap_count   [expr {($core_height / $row_height) * ($core_width / (2 * $tap_pitch) + 4)}]
  set core_area   [expr {($cell_area + $macro_area + $tap_count * $tap_area) / $utilization}]
}
# The top abuts the slices' M5 pins to its own M5 tracks only if the slice
# width is a whole number of M5 pitches (48 nm) as well as of sites, so the
# core width is rounded to 0.432 um, which both divide, and so is the die
# with its two margins. A width of 164.970 um left the clk_core pins of six
# slices off the top's tracks, with no access point for the router.
set width_step  0.432
set core_width  [expr {round($core_width / $width_step) * $width_step}]
set core_height [expr {round($core_height / $row_height) * $row_height}]

puts [format "floorplan: cells %.1f um2 (%d flops as scan flops), macros %.1f um2, taps %.0f x %.4f um2" \
  $cell_area $flop_count $macro_area $tap_count $tap_area]
puts [format "floorplan: core %.3f x %.3f um at %.1f%% planned" \
  $core_width $core_height [expr {100.0 * ($cell_area + $macro_area + $tap_count * $tap_area) / ($core_width * $core_height)}]]

set core_llx $margin
set core_lly $margin
set core_urx [expr {$margin + $core_width}]
set core_ury [expr {$margin + $core_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 [expr {$core_urx + $margin}] [expr {$core_ury + $margin}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# ----------------------------------------------------------------------------
# Macro row along the north edge
# ----------------------------------------------------------------------------
# Three pairs, west to east. Each pair faces the logic channel between its
# two macros, so the west macro of a pair is mirrored to put its pins (all on
# the left edge) on the east. Backs of neighbouring pairs abut.
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern, expected one"
  }
  return [lindex $found 0]
}

set macro_row {
  bank0     *g_bank*0*.u_sram/u_macro   MY
  bank1     *g_bank*1*.u_sram/u_macro   R0
  inline    u_inline/u_sram/u_macro     MY
  directory u_directory/u_sram/u_macro  R0
  bank2     *g_bank*2*.u_sram/u_macro   MY
  bank3     *g_bank*3*.u_sram/u_macro   R0
}

set macro_width 0.0
foreach {role pattern orient} $macro_row {
  set macro_width [expr {$macro_width + [[[find_macro $pattern] getMaster] getWidth] / double($dbu)}]
}
# Macros start on the site grid, so a back that abuts its neighbour may keep
# a gap of less than one site.
set channel [expr {floor(($core_width - $macro_width - 6 * $site_width) / 3.0 / $site_width) * $site_width}]
puts [format "floorplan: macro row %.2f um wide, three channels of %.2f um" $macro_width $channel]

set x $core_llx
foreach {role pattern orient} $macro_row {
  set inst   [find_macro $pattern]
  set width  [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set llx    [expr {$core_llx + ceil(($x - $core_llx) / $site_width - 1e-6) * $site_width}]
  set lly    [expr {$core_ury - $height}]
  $inst setOrient $orient
  $inst setLocation [expr {round($llx * $dbu)}] [expr {round($lly * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-9s %-36s %s at (%.3f, %.3f)" $role [$inst getName] $orient $llx $lly]
  set x [expr {$llx + $width}]
  if {$orient eq "MY"} {
    set x [expr {$x + $channel}]
  }
}

# ----------------------------------------------------------------------------
# Keep-outs and taps
# ----------------------------------------------------------------------------
# Rows are cut 2 um around each macro, so no cell sits against a macro pin.
tapcell -distance $tap_pitch -halo_width_x 2 -halo_width_y 2 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L

set placed_taps 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    incr placed_taps
  }
}
puts [format "floorplan: %d taps, %.1f%% with the synthesized cells" $placed_taps \
  [expr {100.0 * ($cell_area + $macro_area + $placed_taps * $tap_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Pins on the south edge, by interface
# ----------------------------------------------------------------------------
# The port edge faces the top's spine. North-row copies sit in R0 and
# south-row copies in MX, which keeps the west-to-east order of the pins.
proc edge_span {from to} {
  global core_width margin
  return [format "bottom:%.3f-%.3f" [expr {$margin + $from * $core_width}] [expr {$margin + $to * $core_width}]]
}

set_io_pin_constraint -region [edge_span 0.04 0.10] -pin_names [get_ports {scan_in[*]}]
set_io_pin_constraint -region [edge_span 0.10 0.44] \
  -pin_names [get_ports {disp_valid[*] disp_lane0[*] disp_lane1[*] disp_credit}]
set_io_pin_constraint -region [edge_span 0.44 0.56] \
  -pin_names [get_ports {clk_core rst_n ctl_clear ctl_ready ctl_idle scan_en}]
set_io_pin_constraint -region [edge_span 0.56 0.90] \
  -pin_names [get_ports {resp_valid resp_data[*] resp_credit}]
set_io_pin_constraint -region [edge_span 0.90 0.96] -pin_names [get_ports {scan_out[*]}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192 -corner_avoidance 2

# ----------------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------------
repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

save_stage 2_floorplan.odb
