# ============================================================================
# bump_sources.tcl
# Writes the top's bump feed points for IR analysis
# ============================================================================

# Run as: CHECK_DATABASE=file.odb BUMP_OUTPUT=file.toml openroad -exit bump_sources.tcl
# A bump whose net has no M9 or M8 strap under its pad, a missing file or a
# Tcl error ends with a non-zero exit and writes nothing.

set bump_pitch 50.0
set bump_first 25.0
set nets       {VDD VDDS VSS}

# Each bump is its pad, taken as a square of 16 um. The feed points stand
# 2 um apart along the centre line of each M9 and M8 strap of the bump's
# net under the pad, because one point per bump overstates the drop in M9.
set pad_size   16.0
set step       2.0

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Points along a strap's centre line, inside the pad
proc strap_points {box pad} {
  global step
  lassign $pad pad_x0 pad_y0 pad_x1 pad_y1
  set x0 [expr {max($pad_x0, [microns [$box xMin]])}]
  set y0 [expr {max($pad_y0, [microns [$box yMin]])}]
  set x1 [expr {min($pad_x1, [microns [$box xMax]])}]
  set y1 [expr {min($pad_y1, [microns [$box yMax]])}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  set points {}
  if {[$box getDX] < [$box getDY]} {
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$x < $x0 || $x > $x1} {
      return {}
    }
    for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {set y [expr {$y + $step}]} {
      lappend points [list $x $y]
    }
  } else {
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y < $y0 || $y > $y1} {
      return {}
    }
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {set x [expr {$x + $step}]} {
      lappend points [list $x $y]
    }
  }
  return $points
}

if {[catch {
  set database $::env(CHECK_DATABASE)
  set output   $::env(BUMP_OUTPUT)
  if {![file exists $database]} {
    error "no database $database"
  }
  read_db $database
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]

  # --------------------------------------------------------------------------
  # Straps of each net on M9 and M8
  # --------------------------------------------------------------------------
  foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "no net $net_name"
    }
    foreach layer {M9 M8} {
      set straps($net_name,$layer) {}
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [[$wire getTechLayer] getName]
        if {$layer in {M9 M8}} {
          lappend straps($net_name,$layer) $wire
        }
      }
    }
  }

  # --------------------------------------------------------------------------
  # Bump grid from the die outline
  # --------------------------------------------------------------------------
  set die_x0 [microns [$die xMin]]
  set die_y0 [microns [$die yMin]]
  set die_x1 [microns [$die xMax]]
  set die_y1 [microns [$die yMax]]
  set half   [expr {$pad_size / 2}]
  set columns [expr {int(floor(($die_x1 - $die_x0 - $bump_first - $half) / $bump_pitch)) + 1}]
  set rows    [expr {int(floor(($die_y1 - $die_y0 - $bump_first - $half) / $bump_pitch)) + 1}]

  foreach net_name $nets {
    dict set sources $net_name {}
    dict set bumps $net_name 0
  }
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set net_name [lindex $nets [expr {($column + $row) % 3}]]
      set x [expr {$die_x0 + $bump_first + $column * $bump_pitch}]
      set y [expr {$die_y0 + $bump_first + $row * $bump_pitch}]
      set pad [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
      foreach layer {M9 M8} {
        set points {}
        foreach wire $straps($net_name,$layer) {
          lappend points {*}[strap_points $wire $pad]
        }
        if {[llength $points] == 0} {
          error [format "bump %d,%d (%s at %.1f, %.1f um) has no %s strap under its pad" \
            $column $row $net_name $x $y $layer]
        }
        foreach point $points {
          dict lappend sources $net_name [list $layer {*}$point]
        }
      }
      dict incr bumps $net_name
    }
  }

  # --------------------------------------------------------------------------
  # Output
  # --------------------------------------------------------------------------
  set handle [open $output.partial w]
  set rule "# [string repeat = 76]"
  puts $handle $rule
  puts $handle "# ase_top.bumps.toml"
  puts $handle "# Bump feed points of the top for IR analysis"
  puts $handle $rule
  puts $handle "# Written by scripts/bump_sources.tcl (make bump-sources) from"
  puts $handle [format "# the top's die outline of %.3f x %.3f um, %d x %d bumps. Not edited by hand." \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $columns $rows]
  puts $handle ""
  puts $handle "\[power\]"
  foreach net_name $nets {
    set lines [lmap source [dict get $sources $net_name] {
      format "  \[\"%s\", %.3f, %.3f\]," {*}$source
    }]
    puts $handle "sources.$net_name = \["
    puts $handle [join $lines "\n"]
    puts $handle "\]"
    puts [format "bumps: %-4s %2d bumps, %4d feed points" $net_name [dict get $bumps $net_name] \
      [llength [dict get $sources $net_name]]]
  }
  close $handle
  file rename -force $output.partial $output
  puts "bumps: $columns columns x $rows rows written to $output"
} message]} {
  puts "bumps: FAIL $message"
  exit 1
}
