# ============================================================================
# long_wires.tcl
# Long buffered wires to one load at the top
# ============================================================================

# Span in database units of the wire that ends at a load pin, when one
# buffer drives that pin alone and no port, else 0
proc long_wire_span {pin} {
  set sta_pin [get_pins -quiet $pin]
  if {$sta_pin eq ""} {
    error "eco: slew pin $pin not found by the timer"
  }
  set load [sta::sta_to_db_pin $sta_pin]
  set net  [$load getNet]
  set driver ""
  set loads  0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$driver eq "" || $loads != 1 || [llength [$net getBTerms]] > 0
      || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  lassign [[$load getInst] getLocation] load_x load_y
  return [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
}
