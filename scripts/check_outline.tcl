# ============================================================================
# check_outline.tcl
# Final slice utilization and top channel widths
# ============================================================================

# Run as: FLOW_LEVEL=ase_slice CHECK_DATABASE=file.odb openroad -exit check_outline.tcl
# Any failed item, a missing file or a Tcl error ends with a non-zero exit.

set failures 0

proc check {condition message} {
  global failures
  if {$condition} {
    puts "outline: pass  $message"
  } else {
    puts "outline: FAIL  $message"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

if {[catch {
  set level    $::env(FLOW_LEVEL)
  set database $::env(CHECK_DATABASE)
  if {$level ni {ase_slice ase_top}} {
    error "unknown level $level"
  }
  if {![file exists $database]} {
    error "no database $database"
  }
  read_db $database
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]

  check [[$block getDieAreaPolygon] isRect] "die outline is a rectangle"
  puts [format "outline: info  die %.3f x %.3f um, core %.3f x %.3f um" \
    [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]]]

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  # --------------------------------------------------------------------------
  # Slice utilization
  # --------------------------------------------------------------------------
  # Standard cells, taps and macros over the core, without fill and decap.
  # The outline is sized for 54%, and placement is held to 53% to 57%. The
  # clock tree and hold repair may add up to three points more.
  if {$level eq "ase_slice"} {
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
      }
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set core_area   [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set utilization [expr {100.0 * $area / $core_area}]
    check [expr {$utilization >= 53.0 && $utilization <= 60.0}] \
      [format "utilization %.1f%% within 53.0%% to 60.0%%" $utilization]
    check [expr {[llength $macros] == 6}] "six macros ([llength $macros])"
  }

  # --------------------------------------------------------------------------
  # Top channels
  # --------------------------------------------------------------------------
  # Plain channels lie between the slice columns of each row and between
  # the slices and the die edges. The spine is not a plain channel.
  if {$level eq "ase_top"} {
    check [expr {[llength $macros] == 8}] "eight slices ([llength $macros])"
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set north {}
    set south {}
    foreach macro $macros {
      if {[[$macro getBBox] yMin] > $middle} {
        lappend north [$macro getBBox]
      } else {
        lappend south [$macro getBBox]
      }
    }
    check [expr {[llength $north] == 4 && [llength $south] == 4}] \
      "four slices in each row ([llength $north] north, [llength $south] south)"

    set widest 0.0
    foreach row [list $north $south] {
      set edges [list [$die xMin]]
      foreach box [lsort -integer -index 0 [lmap box $row {list [$box xMin] [$box xMax]}]] {
        lappend edges {*}$box
      }
      lappend edges [$die xMax]
      foreach {left right} $edges {
        set gap [microns [expr {$right - $left}]]
        set widest [expr {max($widest, $gap)}]
        check [expr {$gap > 0.0 && $gap <= 12.0}] [format "channel %.2f um at x %.1f um" $gap [microns $left]]
      }
    }
    set north_gap [microns [expr {[$die yMax] - [tcl::mathfunc::max {*}[lmap box $north {$box yMax}]]}]]
    set south_gap [microns [expr {[tcl::mathfunc::min {*}[lmap box $south {$box yMin}]] - [$die yMin]}]]
    check [expr {$north_gap <= 12.0}] [format "north edge channel %.2f um" $north_gap]
    check [expr {$south_gap <= 12.0}] [format "south edge channel %.2f um" $south_gap]
    puts [format "outline: info  widest channel %.2f um, limit 12.00 um" \
      [tcl::mathfunc::max $widest $north_gap $south_gap]]
  }
} message]} {
  puts "outline: FAIL  $message"
  incr failures
}

if {$failures > 0} {
  puts "outline: $level $failures failed"
  exit 1
}
puts "outline: $level all passed"
