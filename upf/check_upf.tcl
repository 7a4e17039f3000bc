# ============================================================================
# check_upf.tcl
# OpenROAD read and name check of the UPF
# ============================================================================

set upf_file    $::env(UPF_FILE)
set netlist     $::env(UPF_NETLIST)
set build_dir   $::env(UPF_BUILD)
set platform    $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM

set_thread_count $::env(UPF_THREADS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

foreach group {AO OA SIMPLE INVBUF} {
  read_liberty [glob $library_dir/asap7sc7p5t_${group}_LVT_TT_nldm_*.lib.gz]
}
read_liberty $library_dir/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib

foreach file $netlist {
  read_verilog $file
}
link_design -hier ase_top

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set failures 0
set ignored  {}

proc fail {message} {
  global failures
  puts "upf: FAIL $message"
  incr failures
}

proc require_defined {kind name} {
  global defined
  if {![info exists defined($kind,$name)]} {
    fail "$kind $name is used before it is created"
  }
}

proc require_cell {name} {
  if {[llength [get_cells -quiet $name]] != 1} {
    fail "instance $name is not in the design"
  }
}

# Every bit of the slice port must reach a pin of the clamp instance.
proc require_clamped {clamp port} {
  set pins [get_pins -quiet $port]
  if {[llength $pins] == 0} {
    set pins [get_pins -quiet $port\[*\]]
  }
  if {[llength $pins] == 0} {
    fail "port $port is not in the design"
    return
  }
  foreach pin $pins {
    set reached 0
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
      if {[string first "$clamp/" [get_full_name $load]] == 0} {
        set reached 1
      }
    }
    if {!$reached} {
      fail "[get_full_name $pin] does not reach $clamp"
    }
  }
}

# Removes the options this OpenROAD lacks from an argument list and returns
# them with their values.
proc split_options {argsName names} {
  upvar $argsName arguments
  set kept    {}
  set removed {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in $names} {
      incr index
      dict set removed $word [lindex $arguments $index]
    } else {
      lappend kept $word
    }
  }
  set arguments $kept
  return $removed
}

# ----------------------------------------------------------------------------
# Commands that OpenROAD does not implement
# ----------------------------------------------------------------------------
# These are recorded and checked against each other, and the design names
# that they hold are looked up in the netlist.
proc note_ignored {command} {
  global ignored
  if {$command ni $ignored} {
    lappend ignored $command
  }
}

proc upf_version {version} {
  note_ignored upf_version
  if {$version ne "2.1"} {
    fail "upf_version is $version"
  }
}

proc create_supply_port {name args} {
  global defined
  note_ignored create_supply_port
  if {[llength [get_ports -quiet $name]] != 0} {
    fail "supply port $name clashes with a logic port"
  }
  set defined(port,$name) 1
}

proc create_supply_net {name args} {
  global defined
  note_ignored create_supply_net
  set defined(net,$name) 1
}

proc connect_supply_net {net -ports ports} {
  note_ignored connect_supply_net
  require_defined net $net
  foreach port $ports {
    require_defined port $port
  }
}

proc create_supply_set {name args} {
  global defined
  note_ignored create_supply_set
  foreach {option function} $args {
    if {$option ne "-function"} {
      fail "create_supply_set $name has option $option"
      continue
    }
    lassign $function role net
    if {$role ni {power ground}} {
      fail "supply set $name has function $role"
    }
    require_defined net $net
  }
  set defined(set,$name) 1
}

proc add_power_state {object args} {
  global defined
  note_ignored add_power_state
  if {![info exists defined(set,$object)] && ![info exists defined(domain,$object)]} {
    fail "add_power_state names $object, which is neither a supply set nor a domain"
  }
  foreach {option state_name body} $args {
    if {$option ne "-state" || [llength $body] != 2} {
      fail "add_power_state $object has a malformed state"
      continue
    }
    lassign $body kind expression
    if {$kind ni {-supply_expr -logic_expr}} {
      fail "state $state_name of $object has $kind"
    }
    if {$kind eq "-logic_expr"} {
      foreach {term other other_state} [regexp -all -inline {(\w+) == (\w+)} $expression] {
        if {![info exists defined(state,$other,$other_state)]} {
          fail "state $state_name of $object refers to $other_state of $other, which is not defined"
        }
      }
    }
    set defined(state,$object,$state_name) 1
  }
}

proc add_port_state {port args} {
  global defined
  note_ignored add_port_state
  require_defined port $port
  foreach {option state} $args {
    set defined(port_state,$port,[lindex $state 0]) 1
  }
}

proc create_pst {name -supplies supplies} {
  global pst_supplies
  note_ignored create_pst
  foreach supply $supplies {
    require_defined port $supply
  }
  set pst_supplies($name) $supplies
}

proc add_pst_state {name -pst pst -state states} {
  global pst_supplies defined
  note_ignored add_pst_state
  if {[llength $states] != [llength $pst_supplies($pst)]} {
    fail "PST state $name has [llength $states] entries"
    return
  }
  foreach supply $pst_supplies($pst) state $states {
    if {![info exists defined(port_state,$supply,$state)]} {
      fail "PST state $name uses state $state of $supply, which is not defined"
    }
  }
}

# ----------------------------------------------------------------------------
# Commands with options that OpenROAD does not implement
# ----------------------------------------------------------------------------
rename create_power_domain openroad_create_power_domain
proc create_power_domain {args} {
  global defined
  set removed [split_options args {-supply}]
  if {[dict exists $removed -supply]} {
    note_ignored "create_power_domain -supply"
    lassign [dict get $removed -supply] role supply_set
    require_defined set $supply_set
  }
  openroad_create_power_domain {*}$args

  set elements {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word eq "-elements"} {
      incr index
      set elements [lindex $args $index]
    } else {
      set defined(domain,$word) 1
    }
  }
  foreach element $elements {
    if {$element ne "."} {
      require_cell $element
    }
  }
}

rename set_isolation openroad_set_isolation
proc set_isolation {args} {
  global isolated
  set removed [split_options args {-elements -isolation_supply -instance}]
  foreach option [dict keys $removed] {
    note_ignored "set_isolation $option"
  }
  openroad_set_isolation {*}$args

  set signal [lindex $args [expr {[lsearch $args -isolation_signal] + 1}]]
  if {[llength [get_nets -quiet $signal]] != 1} {
    fail "isolation signal $signal is not a net of the design"
  }
  require_defined set [dict get $removed -isolation_supply]

  foreach element [dict get $removed -elements] {
    require_cell $element
    set outputs [get_pins -quiet -of_objects [get_cells $element] -filter "direction == output"]
    foreach pin $outputs {
      set isolated([get_full_name $pin]) 0
    }
  }
  foreach pair [dict get $removed -instance] {
    lassign $pair clamp port
    require_cell $clamp
    require_clamped $clamp $port
    foreach pin [concat [get_pins -quiet $port] [get_pins -quiet $port\[*\]]] {
      set isolated([get_full_name $pin]) 1
    }
  }
}

# ----------------------------------------------------------------------------
# Read and write back
# ----------------------------------------------------------------------------
read_upf -file $upf_file
write_upf $build_dir/ase_top.readback.upf

set slice_outputs [array size isolated]
foreach {pin covered} [array get isolated] {
  if {!$covered} {
    fail "slice output $pin has no clamp instance"
  }
}
if {$slice_outputs != 8 * 61} {
  fail "$slice_outputs slice output bits are isolated, 488 expected"
}

set readback [read [open $build_dir/ase_top.readback.upf]]
foreach name {PD_TOP PD_SLICE} {
  if {[string first "create_power_domain $name" $readback] < 0} {
    fail "OpenROAD did not keep domain $name"
  }
}
for {set slice 0} {$slice < 8} {incr slice} {
  if {[string first "set_isolation iso_slice$slice" $readback] < 0} {
    fail "OpenROAD did not keep strategy iso_slice$slice"
  }
}

puts "upf: outside OpenROAD, checked here only: [join $ignored {, }]"
puts "upf: $slice_outputs slice output bits, $failures failures"
if {$failures != 0} {
  exit 1
}
puts "upf: PASS"
