# ============================================================================
# flat_timing.tcl
# Flat timing of the top and its slices, one mode and corner
# ============================================================================

# Run by flat_timing.sh in sta, which sets the FLAT_* variables and reads
# the log. Every result line starts with "flat:".

set mode         $::env(FLAT_MODE)
set corner       $::env(FLAT_CORNER)
set report_dir   $::env(FLAT_REPORTS)
set library_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set parasitics   [expr {$::env(FLAT_PARASITICS) ne "none"}]

file mkdir $report_dir

if {[catch {

  # --------------------------------------------------------------------------
  # Libraries
  # --------------------------------------------------------------------------
  foreach vt {LVT RVT SLVT} {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
    }
    read_liberty $::env(FLAT_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty $library_dir/fakeram_256x128.lib
  read_liberty $library_dir/fakeram_256x64.lib

  # --------------------------------------------------------------------------
  # Netlists
  # --------------------------------------------------------------------------
  read_verilog $::env(FLAT_SLICE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design ase_top

  set slices [get_cells * -filter "ref_name == ase_slice"]
  if {[llength $slices] != 8} {
    error "[llength $slices] slice instances linked, 8 expected"
  }
  puts "flat: $mode $corner linked [llength $slices] slices, [sta::network_leaf_instance_count] leaf instances"

  # --------------------------------------------------------------------------
  # Parasitics
  # --------------------------------------------------------------------------
  # Each level's SPEF ends at the slice's pins. The nets that cross into a
  # slice are read last from the joined SPEF of spef_join.py, which holds
  # both halves of each, so that their loads inside the slice see the
  # top's wire.
  proc read_parasitics {slices} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach slice $slices {
      read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
    }
    read_spef $::env(FLAT_JOIN_SPEF)
  }
  if {$parasitics} {
    read_parasitics $slices
  }

  # A driver without parasitics fails when it has a load, and so does a
  # driver whose net is only partly annotated.
  proc has_load {name} {
    if {[llength [get_ports -quiet $name]] > 0} {
      set net [get_nets -quiet $name]
    } else {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        return 1
      }
      set net [get_nets -quiet -of_objects $pin]
    }
    if {[llength $net] == 0 || $net eq "NULL"} {
      return 0
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    return [expr {[llength $loads] > 0}]
  }

  proc check_annotation {file} {
    global mode corner
    report_parasitic_annotation -report_unannotated > $file
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    set section ""
    set loaded 0
    set partial 0
    foreach line $lines {
      if {[regexp {^Found (\d+) unannotated drivers} $line]} {
        set section full
      } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
        set section partial
      } elseif {$section eq "full" && [regexp {^ (\S+)$} $line -> name] && [has_load $name]} {
        incr loaded
      }
    }
    if {$section eq ""} {
      error "annotation report not understood, see $file"
    }
    puts "flat: $mode $corner $partial drivers partly annotated"
    if {$partial > 0} {
      error "$partial drivers are partly annotated, see $file"
    }
    if {$loaded > 0} {
      error "$loaded drivers with loads have no parasitics, see $file"
    }
  }

  # --------------------------------------------------------------------------
  # Constraints
  # --------------------------------------------------------------------------
  # Sleep mode disables the slices as whole instances, which sta accepts
  # only on leaf cells. A slice is therefore replaced by the leaf cells
  # inside it.
  proc leaf_instances {instance} {
    if {![get_property $instance is_hierarchical]} {
      return [list $instance]
    }
    set leaves {}
    set children [$instance child_iterator]
    while {[$children has_next]} {
      lappend leaves {*}[leaf_instances [$children next]]
    }
    $children finish
    return $leaves
  }
  rename set_disable_timing sta_set_disable_timing
  set ::sdc_disabled {}
  proc set_disable_timing {args} {
    set objects {}
    foreach object [lindex $args end] {
      if {[sta::object_type $object] eq "Instance"} {
        lappend objects {*}[leaf_instances $object]
      } else {
        lappend objects $object
      }
    }
    lappend ::sdc_disabled {*}[lmap object $objects { get_full_name $object }]
    sta_set_disable_timing {*}[lrange $args 0 end-1] $objects
  }

  # The top's sign-off times each slice as a macro, so at_mean_arrival
  # averages the clock arrival over the top's own registers and picks its
  # reference registers among them. Here the slices' registers would join
  # that mean and move every port budget of the top. The cells on each
  # slice's clock input are therefore disabled while the SDC is read, and
  # enabled again afterwards unless the SDC disabled them itself.
  set slice_clock_cells {}
  foreach slice $slices {
    set entry {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $slice]/clk_core]] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        lappend entry [$pin instance]
      }
    }
    if {[llength $entry] == 0} {
      error "no cell found on the clock input of [get_full_name $slice]"
    }
    lappend slice_clock_cells {*}$entry
  }
  sta_set_disable_timing $slice_clock_cells

  # The top's sign-off SDC of the mode, with the tree taken as built. A run
  # without parasitics times netlists from before the tree, with ideal
  # clocks. The SRAMs inside the slices get their 10% derate here, because
  # only the slice's own SDC sets it.
  set ::clock_tree_built $parasitics
  foreach file $::env(FLAT_SDC) {
    read_sdc $file
  }
  foreach cell $slice_clock_cells {
    if {[get_full_name $cell] ni $::sdc_disabled} {
      unset_disable_timing $cell
    }
  }
  foreach choice [lsort [array names ::clock_arrival::chosen]] {
    puts "flat: $mode $corner reference [string map {, { }} $choice]"
  }
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
  if {$parasitics} {
    set_propagated_clock [all_clocks]
  }

  # The scan SDC sets output loads after the port budgets have timed the
  # design once, so the top's parasitics are read again to time those loads.
  if {$parasitics} {
    read_spef $::env(FLAT_TOP_SPEF)
    read_spef $::env(FLAT_JOIN_SPEF)
    check_annotation $report_dir/annotation.rpt
  }

  # --------------------------------------------------------------------------
  # Slack
  # --------------------------------------------------------------------------
  proc worst {side} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "no $side path"
    }
    return [get_property [lindex $paths 0] slack]
  }

  set checks [dict get {SS {setup hold} FF {hold}} $corner]
  foreach check $checks {
    set side [dict get {setup max hold min} $check]
    set wns  [worst $side]
    set tns  [total_negative_slack -$side]
    report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1 > $report_dir/$check.rpt
    set verdict [expr {$wns < 0.0 ? "FAIL" : "pass"}]
    puts [format "flat: %s %s %s %s wns %.1f ps tns %.1f ps" $verdict $mode $corner $check $wns $tns]
  }

  # --------------------------------------------------------------------------
  # Slew
  # --------------------------------------------------------------------------
  # Neither level's own sign-off sees the slew of a wire that crosses into a
  # slice: the top ends at the slice's pin and the slice starts from its own
  # input driver. Here the loads inside the slices see the top's wire.
  set file $report_dir/slew.rpt
  report_check_types -max_slew -violators -no_line_splits > $file
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set violators 0
  set worst_pin ""
  set worst_slack 0.0
  foreach line $lines {
    if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((VIOLATED|MET)\)$} $line -> pin limit value slack verdict]} {
      if {$verdict eq "VIOLATED"} {
        incr violators
        if {$slack < $worst_slack} {
          set worst_slack $slack
          set worst_pin "$pin at $value ps"
        }
      }
    } elseif {$line ne "" && ![regexp {^(max slew|Pin\s+Limit|-+$)} $line]} {
      error "slew report line not understood: $line"
    }
  }
  if {$violators > 0} {
    puts [format "flat: FAIL %s %s slew %d pins over the limit, worst %s" $mode $corner $violators $worst_pin]
  } else {
    puts "flat: pass $mode $corner slew no pin over the limit"
  }

  report_checks -unconstrained -format end -group_path_count 20 > $report_dir/unconstrained.rpt
} message]} {
  puts "flat: FAIL $mode $corner $message"
  exit 1
}
