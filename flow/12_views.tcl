# ============================================================================
# 12_views.tcl
# Routed slice views: one Liberty corner, and the LEF
# ============================================================================

source [file join [file dirname [info script]] post_cts.tcl]

# One corner a session. With several loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the top.
set view     $::env(FLOW_VIEW)
set corner   [dict get {slow SS typical TT fast FF} $view]
set view_dir $build_dir/views
file mkdir $view_dir

# flow_timing_view keeps the clock's driving cell out of the constraints,
# which would otherwise enter every arc of the view.
set ::flow_timing_view 1
load_clocked_database 11_finish.odb [list $view $corner]

read_spef -corner $view $build_dir/11_finish.spef
read_clocked_constraints
read_spef -corner $view $build_dir/11_finish.spef

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# The tree's latency enters the arcs and the clock tree path of the view.
# The top adds its own source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view -library_name ase_slice_$view -cell_name ase_slice \
  $view_dir/ase_slice_$view.lib
limit_view_inputs $view_dir/ase_slice_$view.lib

# ----------------------------------------------------------------------------
# Register latency
# ----------------------------------------------------------------------------
# The view's clock tree path runs from the earliest register to the latest
# SRAM clock pin, so its midpoint stood 25 ps after the slice's registers at
# SS. The slice's port budgets count from the mean arrival of its registers,
# and the top balances its own port registers against that figure, which is
# written beside the view in ps.
set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  set total [expr {$total + ($early + $late) / 2.0}]
  incr count
}
if {$count == 0} {
  error "views: no register clock pin in the slice"
}
set latency [expr {$total / $count}]
set stream [open $view_dir/ase_slice_$view.latency w]
puts $stream [format "%.1f" $latency]
close $stream
puts [format "flow: 12_views %s mean register clock latency %.1f ps over %d registers" $view $latency $count]

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/ase_slice.lef
}
