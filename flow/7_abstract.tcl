# ============================================================================
# 7_abstract.tcl
# Slice abstract: LEF and one timing view
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# One corner a session. With several loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the top.
set view   $::env(FLOW_VIEW)
set corner [dict get {slow SS typical TT fast FF} $view]
set ::flow_timing_view 1
load_stage 6_detail_place.odb [list $view $corner]

estimate_parasitics -placement

# The view carries no source latency, and flow_timing_view keeps the
# clock's driving cell out of the constraints.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view -library_name ase_slice_$view -cell_name ase_slice \
  $build_dir/ase_slice_$view.lib
limit_view_inputs $build_dir/ase_slice_$view.lib

if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/ase_slice.lef
}
