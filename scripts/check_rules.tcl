# ---------------------------------------------------------------------------
# check_rules.tcl : the three manufacturability rules on a layout
# ---------------------------------------------------------------------------

foreach name {CHECK_DB RULES_TCL} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "rules FAIL: $name is not set or missing"
    exit 1
  }
}
source $::env(RULES_TCL)
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set places {}
set totals {}

proc um {dbu} { return [format %.3f [expr {double($dbu) / $::units}]] }
proc dbu {microns} { return [expr {round($microns * $::units)}] }

proc wire_shapes {wire} {
  set shapes {}
  set walker [odb::dbWireShapeItr]
  $walker begin $wire
  while {1} {
    set shape [odb::dbShape]
    if {![$walker next $shape]} { break }
    lappend shapes $shape
  }
  return $shapes
}

proc violation {rule where} {
  dict incr ::totals $rule
  dict lappend ::places $rule $where
}

proc is_buffer {master} {
  return [regexp {^(BUF|INV|CKINV|CKBUF|HB)} [$master getName]]
}
proc is_clock_gate {master} {
  return [regexp {^ICG} [$master getName]]
}

# ----- rule 1: clock nets above the last buffer level on M6 and M7 ----------
# Clock nets are found from the clock ports forward through buffers,
# inverters and clock gates.
set clock_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "CLOCK" || [$bterm getName] in {clk}} {
    lappend clock_ports $bterm
  }
}
if {$clock_ports eq ""} {
  puts "rules FAIL: no clock port found"
  exit 1
}
set clock_nets {}
set queue {}
foreach bterm $clock_ports {
  if {[$bterm getNet] ne "NULL"} { lappend queue [$bterm getNet] }
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $clock_nets $net]} { continue }
  dict set clock_nets $net {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_buffer $master] || [is_clock_gate $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          dict lappend clock_nets $net [list [$out getNet] [is_clock_gate $master]]
          lappend queue [$out getNet]
        }
      }
    }
  }
}

# A net is exempt only if no buffer or inverter lies below it, also behind gates
set memo {}
proc buffered_below {net} {
  if {[dict exists $::memo $net]} { return [dict get $::memo $net] }
  dict set ::memo $net 0
  set result 0
  foreach child [dict get $::clock_nets $net] {
    lassign $child child_net through_gate
    if {!$through_gate || [buffered_below $child_net]} { set result 1 }
  }
  dict set ::memo $net $result
  return $result
}

# On a routed layout every held net must have wires, or it cannot be judged
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

set low_limit [[$tech findLayer [lindex $rule_clock_layers 0]] getRoutingLevel]
set high_limit [[$tech findLayer [lindex $rule_clock_layers end]] getRoutingLevel]
set pin_reach [dbu 1.0]
set restricted 0
set routed_clock 0
dict for {net children} $clock_nets {
  if {![buffered_below $net]} { continue }
  incr restricted
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {$routed} { violation clock_layers "[$net getName] has no wire" }
    continue
  }
  incr routed_clock
  foreach shape [wire_shapes $wire] {
    if {[$shape isVia]} { continue }
    set level [[$shape getTechLayer] getRoutingLevel]
    set length [expr {max([$shape getDX], [$shape getDY])}]
    # Short pieces that only reach a pin are allowed on lower layers
    if {($level < $low_limit && $length > $pin_reach) || $level > $high_limit} {
      violation clock_layers "[$net getName] [[$shape getTechLayer] getName] at [um [$shape xMin]] [um [$shape yMin]] ([um $length] um)"
    }
  }
}

# ----- rule 2: one free site each side of cells with five signal pins -------
set padded {}
foreach name $rule_padding_masters { dict set padded $name 1 }
set site_width [dbu $rule_site_width_um]
set rows_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] || [$master isBlock]} { continue }
  if {[$master getType] in {CORE_SPACER}} { continue }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} { continue }
  set box [$inst getBBox]
  dict lappend rows_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set padded_seen 0
dict for {y cells} $rows_cells {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $cells $i] x1 x2 inst
    if {![dict exists $padded [[$inst getMaster] getName]]} { continue }
    incr padded_seen
    if {$i > 0 && $x1 - [lindex $cells $i-1 1] < $rule_padding_sites * $site_width} {
      violation padding "[$inst getName] west at [um $x1] [um $y]"
    }
    if {$i < $count - 1 && [lindex $cells $i+1 0] - $x2 < $rule_padding_sites * $site_width} {
      violation padding "[$inst getName] east at [um $x2] [um $y]"
    }
  }
}
if {$padded_seen == 0} {
  puts "rules FAIL: no padded cell found; the rule could not be checked"
  exit 1
}

# ----- rule 3: every fourth M7 track free of the block's shapes -------------
set reserved_layer [$tech findLayer $rule_reserved_layer]
set step [expr {[dbu $rule_reserved_pitch_um] * $rule_reserved_every}]
set first [dbu $rule_reserved_offset_um]
set half_width [expr {[dbu $rule_reserved_width_um] / 2}]

proc on_reserved {x1 x2} {
  set k [expr {max(0, ($x1 - $::first - $::half_width) / $::step)}]
  for {set track [expr {$::first + $k * $::step}]} {$track - $::half_width < $x2} {incr track $::step} {
    if {$track + $::half_width > $x1} { return $track }
  }
  return ""
}

proc check_box {what layer x1 y1 x2 y2} {
  if {$layer ne $::reserved_layer} { return }
  set track [on_reserved $x1 $x2]
  if {$track ne ""} {
    violation reserved_track "$what on the track at [um $track], y [um $y1] to [um $y2]"
  }
}

foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      if {[$shape isVia]} {
        foreach box [[$shape getTechVia] getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL"} { continue }
          check_box "[$net getName] via" $layer [expr {[$shape xMin] + 0}] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      } else {
        check_box "[$net getName] wire" [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        foreach box [$shape getViaBoxes] {
          check_box "[$net getName] supply via" [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      } else {
        check_box "[$net getName] supply" [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      check_box "pin [$bterm getName]" [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# ----- report ---------------------------------------------------------------
set rules {clock_layers padding reserved_track}
if {[info exists ::env(RULES_REPORT)]} {
  set channel [open $::env(RULES_REPORT) w]
  foreach rule $rules {
    if {![dict exists $places $rule]} { continue }
    foreach where [dict get $places $rule] { puts $channel "$rule $where" }
  }
  close $channel
}
set failed 0
foreach rule $rules {
  set count [expr {[dict exists $totals $rule] ? [dict get $totals $rule] : 0}]
  puts "rules $rule: $count violations"
  if {$count} {
    set failed 1
    foreach where [lrange [dict get $places $rule] 0 9] { puts "rules $rule at $where" }
  }
}
set obstructions 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $reserved_layer} { incr obstructions }
}
puts "rules summary: $restricted clock nets held to [join $rule_clock_layers /] ($routed_clock routed),\
 $padded_seen padded cells, $obstructions $rule_reserved_layer obstructions,\
 [expr {$routed ? "routed" : "unrouted"}] layout $::env(CHECK_DB)"
exit $failed
