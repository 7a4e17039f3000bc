# ============================================================================
# port_budgets.tcl
# Port delays widened to sign-off's reference at each corner
# ============================================================================
# Sign-off times one corner a session, so at_mean_arrival refers the port
# delays to the register nearest that corner's mean. With SS and FF loaded
# it takes one register for both, whose clk_dma arrival can stand 12 ps
# away from sign-off's. Each port delay is widened by its reference's worst
# offset, early arrivals for input hold and output setup, late ones for
# input setup and output hold. OpenSTA keeps the wider of two added delays,
# so this runs once a session, after the last change to the clock tree.

namespace eval port_budgets {}

# Early and late arrival of a clock's rising edge at a register pin, by
# corner.
proc port_budgets::arrivals {pin clock side} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  dict for {key time} [::clock_arrival::edges $vertex rise $side] {
    lassign $key name corner edge
    if {$name eq $clock && $edge eq "rise"} {
      dict set found $corner $time
    }
  }
  return $found
}

# The register that at_mean_arrival takes with only this corner loaded.
proc port_budgets::reference_at {pins means clock corner} {
  set ranked {}
  dict for {pin times} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock $corner]} {
      continue
    }
    set offset [expr {abs([dict get $rising $clock $corner] - [dict get $means $corner])}]
    lappend ranked [list $offset [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "port_budgets: no register of $clock at $corner"
  }
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

# {early late} in ps: how much later the reference's early arrival stands
# than sign-off's, and how much earlier its late arrival, at the worst
# corner.
proc port_budgets::offsets {clock reference} {
  lassign [::clock_arrival::measure $clock] name pins means
  set early_ref [arrivals $reference $name min]
  set late_ref  [arrivals $reference $name max]
  set early 0.0
  set late  0.0
  foreach corner [dict keys $means] {
    set signoff [reference_at $pins $means $name $corner]
    set early_signoff [arrivals $signoff $name min]
    set late_signoff  [arrivals $signoff $name max]
    set early [expr {max($early, [dict get $early_ref $corner] - [dict get $early_signoff $corner])}]
    set late  [expr {max($late, [dict get $late_signoff $corner] - [dict get $late_ref $corner])}]
    puts [format "flow: port budgets %s at %s, session reference %s, sign-off reference %s" \
      $name $corner [sta::get_full_name $reference] [sta::get_full_name $signoff]]
  }
  return [list [sta::time_sta_ui $early] [sta::time_sta_ui $late]]
}

# Port delays with a reference pin, as the session holds them.
proc port_budgets::read_delays {file} {
  write_sdc -no_timestamp $file
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set delays {}
  foreach line $lines {
    if {![string match "set_*put_delay *-reference_pin*" $line]} {
      continue
    }
    if {![regexp {^set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\] (-min|-max)? ?-add_delay -reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$} \
          $line -> direction value clock side reference port]} {
      error "port_budgets: unread line in $file: $line"
    }
    set sides [expr {$side eq "" ? {-min -max} : [list $side]}]
    foreach side $sides {
      lappend delays [list $direction $clock $side $reference $port $value]
    }
  }
  if {![llength $delays]} {
    error "port_budgets: no port delay with a reference pin in $file"
  }
  return $delays
}

proc port_budgets::widen {file} {
  set delays [read_delays $file]

  set widening {}
  foreach delay $delays {
    lassign $delay direction clock side reference
    if {![dict exists $widening $clock $reference]} {
      dict set widening $clock $reference [offsets $clock [get_pins $reference]]
    }
  }

  set widest_early 0.0
  set widest_late  0.0
  foreach delay $delays {
    lassign $delay direction clock side reference port value
    lassign [dict get $widening $clock $reference] early late
    set widest_early [expr {max($widest_early, $early)}]
    set widest_late  [expr {max($widest_late, $late)}]
    switch -- $direction,$side {
      input,-min  { set value [expr {$value - $early}] }
      input,-max  { set value [expr {$value + $late}] }
      output,-max { set value [expr {$value + $early}] }
      output,-min { set value [expr {$value - $late}] }
    }
    set_${direction}_delay -add_delay -clock [get_clocks $clock] -reference_pin [get_pins $reference] \
      $side $value [get_ports $port]
  }
  puts [format "flow: port budgets widened on %d delays, early offset up to %.1f ps, late up to %.1f ps" \
    [llength $delays] $widest_early $widest_late]
}
