# ============================================================================
# 4_scan.tcl
# Flops swapped to scan flops ahead of placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 3_pdn.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------
# The two flops behind each asynchronous input stay off the chains. They are
# found from the input through at most three gates, which covers the reset
# gating that hierarchical synthesis keeps in each synchronizer, so no
# instance name is assumed.
proc flops_behind {net {depth 0}} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend flops $inst
      }
    } elseif {$depth < 3 && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend flops {*}[flops_behind [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return [lsort -unique $flops]
}

proc flop_output {flop} {
  foreach iterm [$flop getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

set synchronizers {}
foreach port {rst_core_n rst_dma_n pm_off_req pm_power_good} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    continue
  }
  foreach first [flops_behind [$bterm getNet]] {
    set second [flops_behind [flop_output $first]]
    if {[llength $second] != 1} {
      error "scan: the first stage [$first getName] behind $port feeds [llength $second] flops"
    }
    lappend synchronizers $first {*}$second
    puts "scan: $port synchronizer [$first getName], [[lindex $second 0] getName]"
  }
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# ASAP7 has no working scan_replace, so each DFFHQNx<n> is rebuilt as the
# SDFHx<n> of its Vt under the same name. SE goes to scan_en. SI stays open
# until the chains are stitched. A flop keeps its placement fence.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    continue
  }
  if {[lsearch -exact $synchronizers $inst] >= 0} {
    incr kept
    continue
  }
  set name  [$inst getName]
  set group [$inst getGroup]
  set nets  {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}
global_connect

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------
set other {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master] && [lsearch -exact $synchronizers $inst] < 0} {
    lappend other "[$inst getName] ($master)"
  }
}
puts "flow: scan $swapped flops swapped, $kept synchronizer flops kept, [llength $other] other flops"
if {[llength $other] > 0} {
  error "scan: flops left without a scan twin: [lrange $other 0 9]"
}

save_stage 4_scan.odb
