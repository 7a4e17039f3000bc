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

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/ase_slice.lef
}
