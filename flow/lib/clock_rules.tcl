# ---------------------------------------------------------------------------
# clock_rules.tcl : clock nets held to the upper clock layers
# ---------------------------------------------------------------------------

proc clock_cell_kind {master} {
  set name [$master getName]
  if {[regexp {^ICG} $name]} { return gate }
  if {[regexp {^(BUF|INV|HB)} $name]} { return buffer }
  return other
}

proc clock_net_tree {} {
  set tree {}
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $source]]]
      if {$net ne "NULL"} { lappend queue $net }
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $tree $net]} { continue }
    dict set tree $net {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set kind [clock_cell_kind [[$iterm getInst] getMaster]]
      if {$kind eq "other"} { continue }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          dict lappend tree $net [list [$output getNet] $kind]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $tree
}

proc buffered_below {tree net {seen {}}} {
  foreach child [dict get $tree $net] {
    lassign $child child_net kind
    if {$kind eq "buffer"} { return 1 }
    if {[lsearch -exact $seen $child_net] < 0 && [buffered_below $tree $child_net [concat $seen $net]]} {
      return 1
    }
  }
  return 0
}

# A clock net is exempt only if no clock buffer or inverter lies below any of
# its sinks, traced through clock gates, so the net into a gate whose output
# is buffered is held too.
proc restricted_clock_nets {} {
  set tree [clock_net_tree]
  set nets {}
  dict for {net children} $tree {
    if {[buffered_below $tree $net]} { lappend nets [$net getName] }
  }
  return $nets
}
