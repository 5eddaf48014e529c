# ---------------------------------------------------------------------------
# pnr_hooks.tcl : laypnr commands that the layout stages call
# ---------------------------------------------------------------------------

# Holds nets to a range of routing layers in both routers. Nets split later
# by repair buffers take the range over.
proc hold_net_layers {names low high} {
  if {[llength $names] == 0} {
    return 0
  }
  set_net_routing -layers $low-$high $names
  return [llength $names]
}
