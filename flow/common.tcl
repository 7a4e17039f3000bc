# ============================================================================
# common.tcl
# Session setup shared by the flow stages
# ============================================================================

set level        $::env(FLOW_LEVEL)
set build_dir    $::env(FLOW_BUILD)
set report_dir   $build_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir  $platform_dir/lib/NLDM

file mkdir $report_dir
set_thread_count $::env(FLOW_THREADS)

source $platform_dir/liberty_suppressions.tcl

# The kit's FF and SS Liberty of a few RVT XOR cells disagree on one arc
# group. The arc is read from each file as it stands.
suppress_message STA 1111

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
proc cell_libraries {corner} {
  global library_dir
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
    }
    lappend files $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# The SRAMs have one typical view, which serves every corner. The top reads
# the slice's own view of each corner.
proc macro_libraries {corner} {
  global level library_dir
  if {$level eq "ase_slice"} {
    return [list $library_dir/fakeram_256x128.lib $library_dir/fakeram_256x64.lib]
  }
  set suffix [dict get {SS slow TT typical FF fast} $corner]
  return [list $::env(FLOW_SLICE_VIEWS)/ase_slice_$suffix.lib]
}

proc read_corner_libraries {corners} {
  define_corners {*}[dict keys $corners]
  dict for {name corner} $corners {
    foreach file [concat [cell_libraries $corner] [macro_libraries $corner]] {
      read_liberty -corner $name $file
    }
  }
}

# ----------------------------------------------------------------------------
# Stage start
# ----------------------------------------------------------------------------
# Every stage reads the slow and fast corners, the database of the stage
# before it and the flow's constraints.
proc load_stage {database {corners {slow SS fast FF}}} {
  global build_dir platform_dir
  read_corner_libraries $corners
  read_db $build_dir/$database
  foreach file $::env(FLOW_SDC) {
    read_sdc $file
  }
  source $platform_dir/setRC.tcl
  set_flow_dont_use
}

# The platform's list, plus DFFHQx4, which has no scan twin. Scan flops and
# clock gates are placed by the flow itself, never by the resizer.
proc set_flow_dont_use {} {
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4_*}]
}

# The top's hold repair first uses the kit's LVT delay cells, which the
# platform bars with every other xp cell. The resizer picks one hold buffer
# itself, and takes HB4xp67 only while the RVT buffers are out of its
# choice. With BUFx2 alone the DMA inputs took about 2,300 hold buffers,
# packed beside the west pins so tightly that detailed routing could not
# clear its markers there. A second pass with the usual buffer takes the
# paths whose setup slack leaves no room for a delay cell.
proc repair_hold {args} {
  global level
  if {$level eq "ase_top"} {
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
    set rvt_buffers [get_lib_cells */BUFx*_ASAP7_75t_R]
    unset_dont_use $delay_cells
    set_dont_use $rvt_buffers
    repair_timing -hold {*}$args
    set_dont_use $delay_cells
    unset_dont_use $rvt_buffers
  }
  repair_timing -hold {*}$args
}

# write_timing_model gives a view's pins no max_transition, so the top
# could drive a slice pin at any slew unseen, and the view's scalar checks
# would still assume the slice's own input driver. On signoff-07's finished
# top 474 of 1,016 slice input pins stood over 320 ps at SS (worst 903 ps
# on a dispatch wire). Every input pin of a written view gets the kit's
# limit for its cells' inputs, 320 ps at each corner, so that the top
# repairs and signs off the wire to a slice pin like any other load.
proc limit_view_inputs {file} {
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set out {}
  set count 0
  set previous ""
  foreach line $lines {
    lappend out $line
    if {[regexp {^\s*pin\(} $previous] && [regexp {^(\s*)direction : input;$} $line -> indent]} {
      lappend out "${indent}max_transition : 320;"
      incr count
    }
    set previous $line
  }
  if {$count == 0} {
    error "views: no input pin found in $file"
  }
  set stream [open $file w]
  puts -nonewline $stream [join $out "\n"]
  close $stream
  puts "flow: $file input pins limited to 320 ps: $count"
}

proc save_stage {database} {
  global build_dir
  write_db $build_dir/$database
}

# ----------------------------------------------------------------------------
# Slice outputs at the top
# ----------------------------------------------------------------------------
# Output pins of the block instances that drive a net
proc slice_output_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# The UPF isolates every slice output at a gate of the slice's own clamp,
# and a cell that read the pin ahead of that gate would float while VDDS
# is cut. Each slice output net must therefore end at one clamp gate, and
# the stage stops on anything else. Buffers that the placer puts on these
# nets take the clamp's name (u_clamp/place*), so a clamp gate is a cell
# of the clamp with more than one input.
proc check_slice_outputs {stage} {
  global level
  if {$level ne "ase_top"} {
    return
  }
  set pins   [slice_output_pins]
  set others 0
  foreach pin $pins {
    set net    [$pin getNet]
    set prefix [regsub {u_slice$} [[$pin getInst] getName] u_clamp/]
    set gates  0
    foreach iterm [$net getITerms] {
      if {$iterm eq $pin} {
        continue
      }
      set inst   [$iterm getInst]
      set inputs 0
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          incr inputs
        }
      }
      if {$gates == 0 && $inputs > 1
          && [string equal -length [string length $prefix] $prefix [$inst getName]]} {
        incr gates
      } else {
        incr others
      }
    }
    incr others [llength [$net getBTerms]]
  }
  puts "flow: $stage slice outputs [llength $pins] nets, $others other loads"
  if {[llength $pins] == 0 || $others > 0} {
    error "clamps: $others loads other than a clamp gate on the [llength $pins] slice output nets at $stage"
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# find_timing_paths returns one path for each path group, so the worst of
# them is taken. The first alone can be another group's path, and the
# routed ECO of signoff-06 printed 182.6 ps of setup where its global
# route had -34.0 ps.
proc worst_slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $ends] == 0} {
    return "none"
  }
  set worst [get_property [lindex $ends 0] slack]
  foreach end $ends {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return [format %.1f $worst]
}

proc report_stage_timing {stage} {
  global report_dir
  set file $report_dir/$stage.timing.rpt
  report_checks -path_delay max -scenes slow -group_path_count 10 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $file
  report_checks -path_delay min -scenes fast -group_path_count 5 \
    -format full_clock_expanded -digits 1 >> $file
  report_checks -unconstrained -format end -group_path_count 20 >> $file
  foreach clock [all_clocks] {
    set name [get_name $clock]
    puts "flow: $stage $name setup [worst_slack -path_delay max -scenes slow -path_group $name] ps"
  }
  puts "flow: $stage register to register setup [worst_slack -path_delay max -scenes slow -from [all_registers] -to [all_registers]] ps"
  puts "flow: $stage tns [format %.1f [sta::total_negative_slack -max]] ps"
  puts "flow: $stage hold [worst_slack -path_delay min -scenes fast] ps"
}
