# ============================================================================
# 13_handoff.tcl
# Hand-off views: one Liberty corner, or one mode's SDC
# ============================================================================

source [file join [file dirname [info script]] post_cts.tcl]

set handoff_dir $::env(FLOW_HANDOFF)
file mkdir $handoff_dir

# ----------------------------------------------------------------------------
# Liberty and LEF
# ----------------------------------------------------------------------------
# One corner a session, as for the slice's views. With several loaded, the
# fast view would get the slow corner's delays.
if {[info exists ::env(FLOW_VIEW)]} {
  set view   $::env(FLOW_VIEW)
  set corner [dict get {slow SS typical TT fast FF} $view]

  set ::flow_timing_view 1
  load_clocked_database 11_finish.odb [list $view $corner]
  read_spef -corner $view $build_dir/11_finish.spef
  read_clocked_constraints
  read_spef -corner $view $build_dir/11_finish.spef

  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $view -library_name ${level}_$view -cell_name $level \
    $handoff_dir/${level}_$view.lib
  limit_view_inputs $handoff_dir/${level}_$view.lib

  if {$view eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$level.lef
  }
  puts "flow: $level handoff $view view"

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------
# The mode's files are read at the mode's sign-off corners, so that each
# port budget lands on the register nearest the mean clock arrival, and are
# written back as plain SDC with that register as reference pin.
} else {
  set mode    $::env(FLOW_MODE)
  set corners {}
  foreach corner $::env(FLOW_CORNERS) {
    dict set corners [dict get {SS slow TT typical FF fast} $corner] $corner
  }
  if {[llength $::env(FLOW_SDC)] == 0 || [dict size $corners] == 0} {
    error "handoff: mode $mode has no constraint files or no corners"
  }

  load_clocked_database 11_finish.odb $corners
  foreach view [dict keys $corners] {
    read_spef -corner $view $build_dir/11_finish.spef
  }
  read_clocked_constraints

  write_sdc -no_timestamp $handoff_dir/$level.$mode.sdc
  puts "flow: $level handoff $mode constraints for [llength [all_clocks]] clocks"
}
