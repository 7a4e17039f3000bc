# ============================================================================
# clock_trim.tcl
# DMA clock group trim by threshold-voltage swaps
# ============================================================================
# Global route balances the clock groups on its own parasitics. On
# signoff-07's extracted top the clk_dma groups then spread over 73 ps at
# SS: stage 1 19 ps before the mean of the clock's sinks, stage 3 31 ps
# after it and stage 3's valid flop 54 ps after it, where every port
# register must stand within 50 ps. A group more than the tolerance from
# the mean has the buffers on its own part of the tree made faster (late
# group) or slower (early group), one step at a time. The swaps keep every
# wire. A buffer on the path of every group moves them all alike and is
# left alone. A swap is kept only if its group comes nearer the mean and
# no other group goes past the tolerance or the worst deviation before it.

source [file join [file dirname [info script]] clock_balance.tcl]

namespace eval clock_trim {}

# Buffers from the group's driver pin back to the first cell that is not a
# buffer, nearest the registers first.
proc clock_trim::chain {input} {
  set cells {}
  set pin $input
  while 1 {
    set driver ""
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend cells [$inst getName]
    set pin [$inst findITerm A]
  }
  return $cells
}

# Each group's mean arrival less the mean of every sink of the clock
proc clock_trim::deviations {sinks} {
  set total 0.0
  set count 0
  set means [dict create]
  dict for {name pins} $sinks {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    dict set means $name [expr {$sum / [llength $pins]}]
    set total [expr {$total + $sum}]
    incr count [llength $pins]
  }
  set mean [expr {$total / $count}]
  set deviations [dict create]
  dict for {name value} $means {
    dict set deviations $name [expr {$value - $mean}]
  }
  return $deviations
}

proc clock_trim::report {sinks} {
  set text {}
  dict for {name value} [deviations $sinks] {
    lappend text [format "%s %+.1f" $name $value]
  }
  return [join $text ", "]
}

proc clock_trim::trim {groups tolerance max_swaps} {
  set sinks  [dict create]
  set chains [dict create]
  set uses   [dict create]
  foreach {name input} $groups {
    dict set sinks $name [lmap iterm [clock_pins_below $input] {get_pins [pin_name $iterm]}]
    dict set chains $name [chain $input]
    foreach cell [dict get $chains $name] {
      dict incr uses $cell
    }
  }
  set group_count [dict size $sinks]
  puts "flow: 10_eco clk_dma groups before trim: [report $sinks]"

  set swaps  0
  set tried  [dict create]
  set counts [dict create]
  while {$swaps < $max_swaps} {
    set deviations [deviations $sinks]
    set worst ""
    set worst_value 0.0
    dict for {name value} $deviations {
      if {abs($value) > $tolerance && abs($value) > $worst_value && [dict exists $chains $name]} {
        set worst $name
        set worst_value [expr {abs($value)}]
      }
    }
    if {$worst eq ""} {
      break
    }
    set step [dict create {*}[expr {[dict get $deviations $worst] > 0 ? $::vt_swap::faster : $::vt_swap::slower}]]

    # Cells of the fewest groups first, nearest the registers first
    set candidates {}
    foreach cell [dict get $chains $worst] {
      set shared [dict get $uses $cell]
      if {$shared < $group_count && ![dict exists $tried $cell]} {
        lappend candidates [list $shared [llength $candidates] $cell]
      }
    }
    set swapped 0
    foreach candidate [lsort -integer -index 0 [lsort -integer -index 1 $candidates]] {
      set cell [lindex $candidate 2]
      set inst [get_cells $cell]
      set vt [vt_swap::vt_of $inst]
      if {![dict exists $step $vt]} {
        dict set tried $cell 1
        continue
      }
      set master [vt_swap::variant $inst [dict get $step $vt]]
      if {$master eq ""} {
        dict set tried $cell 1
        continue
      }
      set old_master [lindex [get_lib_cells -quiet */[get_property $inst ref_name]] 0]
      replace_cell $inst $master
      set after [deviations $sinks]
      set others 0.0
      dict for {name value} $after {
        if {$name ne $worst} {
          set others [expr {max($others, abs($value))}]
        }
      }
      if {abs([dict get $after $worst]) >= $worst_value || $others > max($tolerance, $worst_value)} {
        replace_cell $inst $old_master
        dict set tried $cell 1
        continue
      }
      incr swaps
      dict incr counts "$vt>[dict get $step $vt]"
      set swapped 1
      break
    }
    if {!$swapped} {
      dict unset chains $worst
    }
  }
  puts "flow: 10_eco clk_dma trim swaps $swaps ($counts)"
  puts "flow: 10_eco clk_dma groups after trim: [report $sinks]"
}
