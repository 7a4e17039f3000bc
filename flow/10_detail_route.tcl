# ============================================================================
# 10_detail_route.tcl
# Detailed routing
# ============================================================================

source [file join [file dirname [info script]] post_cts.tcl]

read_db $build_dir/9_global_route.odb

set top_layer [dict get {ase_slice M6 ase_top M7} $level]

if {![grt::have_routes]} {
  error "detail route: 9_global_route.odb holds no global routes"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route \
  -output_drc $report_dir/10_detail_route.drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

set violations [drt::detailed_route_num_drvs]
puts "flow: 10_detail_route drc $violations"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# A database with violations or open nets is kept aside, so that make does
# not take it for a finished stage.
set antennas [check_antennas -report_file $report_dir/10_detail_route.antenna.rpt]
puts "flow: 10_detail_route antenna violations $antennas"

set routed [design_is_routed -verbose]
puts "flow: 10_detail_route every net routed: [expr {$routed ? "yes" : "no"}]"

if {$violations > 0 || $antennas > 0 || !$routed} {
  save_stage 10_detail_route_failed.odb
  error "detail route: $violations violations, $antennas antenna violations, routed $routed"
}

save_stage 10_detail_route.odb
