# ============================================================================
# 2_floorplan.tcl
# Top outline, slice rows, spine regions, pins and taps
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

load_stage 1_synth.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline from the slice
# ----------------------------------------------------------------------------
# Four slice columns with plain channels between them and along the edges,
# two rows of slices and the spine between the rows. The channel and the
# spine are whole rows and whole sites.
set site_width 0.054
set row_height 0.270
set margin     1.080
set channel    [expr {37 * $row_height}]
set spine      [expr {237 * $row_height}]

# The channels between columns are also whole M5 pitches (48 nm), as the
# slice width is. The slices' M5 pins then lie on the top's M5 tracks in
# every column, and the router reaches them from the side.
set column_gap [expr {184 * $site_width}]

set slice_master [[ord::get_db] findMaster ase_slice]
set slice_width  [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

set die_width  [expr {4 * $slice_width + 5 * $column_gap}]
set die_height [expr {2 * $slice_height + $spine + 2 * $channel}]
puts [format "floorplan: slice %.3f x %.3f um, die %.3f x %.3f um, channels %.3f um and %.2f um, spine %.2f um" \
  $slice_width $slice_height $die_width $die_height $column_gap $channel $spine]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set spine_bottom [expr {$channel + $slice_height}]
set spine_top    [expr {$spine_bottom + $spine}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2.0}]
set die_middle   [expr {$die_width / 2.0}]

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# Slices 0 to 3 stand in the north row, west to east, in R0. Slices 4 to 7
# stand in the south row in MX. Both rows face their port edges to the spine.
for {set slice 0} {$slice < 8} {incr slice} {
  set column [expr {$slice % 4}]
  set x [expr {$column_gap + $column * ($slice_width + $column_gap)}]
  if {$slice < 4} {
    set y $spine_top
    set orient R0
  } else {
    set y $channel
    set orient MX
  }
  set name "g_slice\\\[$slice\\\].u_slice"
  place_inst -name $name -location [list $x $y] -orientation $orient -status FIRM
  set bbox [[$block findInst $name] getBBox]
  puts [format "floorplan: slice %d %s at (%.3f, %.3f)" $slice $orient \
    [expr {[$bbox xMin] / double($dbu)}] [expr {[$bbox yMin] / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Keep-outs and taps
# ----------------------------------------------------------------------------
tapcell -distance 25 -halo_width_x 1 -halo_width_y 1 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Spine regions
# ----------------------------------------------------------------------------
# Each region is a fence for the cells under the named instances. The DMA
# stages sit at the west end, in the middle of the spine's south half and at
# the east end, and the core logic takes the north half of the spine's
# middle. The placer honours only fences with a group, so every region is
# exclusive, and port and repair buffers, which join no group, are placed
# around them. The clamps have no fence. Their inputs all come from the pins
# of their own slice, and fences of a few rows along the slice edges did not
# converge in global placement.
proc spine_region {name box prefixes} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach prefix $prefixes {
      if {[string match $prefix [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "floorplan: no cell for region $name"
  }
  puts "floorplan: region $name [lmap value $box {format %.2f $value}], $count cells"
}

# The fences keep 5 um clear of each slice row, which leaves the clamps and
# the drivers of the slice inputs room along the port edges.
set band       5.0
set band_south [expr {$spine_bottom + $band}]
set band_north [expr {$spine_top - $band}]
set dma_width  14.0

# The 513 DMA port buffers join no fence. Stages 1 and 3 stand 12 um in
# from their edge, so that the buffers have a strip of their own between
# the pins and the stage. With the fence at 2 um they crowded into the band
# under it and global routing overflowed at the west entry (top-10).
set dma_entry  12.0

spine_region dma_west [list [expr {$margin + $dma_entry}] $band_south [expr {$margin + $dma_entry + $dma_width}] $band_north] \
  {u_dma_stage1/*}
spine_region dma_middle [list [expr {$die_middle - 30}] $band_south [expr {$die_middle + 30}] $spine_middle] \
  {u_dma_stage2/*}
spine_region dma_east [list [expr {$die_width - $margin - $dma_entry - $dma_width}] $band_south \
                            [expr {$die_width - $margin - $dma_entry}] $band_north] \
  {u_dma_stage3/*}

spine_region core_logic [list [expr {$die_middle - 120}] $spine_middle [expr {$die_middle + 120}] $band_north] \
  {u_ingress/* u_dispatch/* u_config/* u_local_queue/* u_merge/* u_power_seq/* g_error* *u_response_buffer/*}

# ----------------------------------------------------------------------------
# Pins by interface edge
# ----------------------------------------------------------------------------
# Operations and responses enter over the two middle columns of the north
# edge and run on M7 over the north slices. The DMA bus enters on the west
# and leaves on the east along the spine, and scan sits on the south edge.
set middle_west [expr {$column_gap + $slice_width + $column_gap}]
set middle_east [expr {$middle_west + 2 * $slice_width + $column_gap}]
set middle_span [expr {($middle_east - $middle_west) / 2.0}]

set_io_pin_constraint -region [format "top:%.3f-%.3f" $middle_west [expr {$middle_west + $middle_span}]] \
  -pin_names [get_ports {op_valid op_data[*] op_ready clk_core rst_core_n}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$middle_west + $middle_span}] $middle_east] \
  -pin_names [get_ports {rsp_valid rsp_data[*] rsp_ready pm_off_req pm_power_good pm_ready_off}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$spine_bottom + 1}] [expr {$spine_top - 1}]] \
  -pin_names [get_ports {dma_i_valid dma_i_data[*] clk_dma rst_dma_n}]
set_io_pin_constraint -region [format "right:%.3f-%.3f" [expr {$spine_bottom + 1}] [expr {$spine_top - 1}]] \
  -pin_names [get_ports {dma_o_valid dma_o_data[*]}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $middle_west $middle_east] \
  -pin_names [get_ports {scan_en scan_in[*] scan_out[*]}]

place_pins -hor_layers {M4 M6} -ver_layers M7 -min_distance 0.128 -corner_avoidance 2

# ----------------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------------
repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

save_stage 2_floorplan.odb
