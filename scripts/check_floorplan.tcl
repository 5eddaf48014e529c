# ---------------------------------------------------------------------------
# check_floorplan.tcl : floorplan, pin, rule and scan targets of a layout
# ---------------------------------------------------------------------------

foreach name {CHECK_DB CHECK_STAGE BLOCK_DIR RULES_TCL} {
  if {![info exists ::env($name)]} {
    puts "check FAIL: $name is not set"
    exit 1
  }
}
set stage $::env(CHECK_STAGE)
foreach file [list $::env(CHECK_DB) $::env(RULES_TCL) $::env(BLOCK_DIR)/setup.tcl \
                $::env(BLOCK_DIR)/floorplan.tcl $::env(BLOCK_DIR)/scan.tcl] {
  if {![file exists $file]} {
    puts "check FAIL: missing $file"
    exit 1
  }
}
source $::env(BLOCK_DIR)/setup.tcl
source $::env(BLOCK_DIR)/floorplan.tcl
source $::env(BLOCK_DIR)/scan.tcl
source $::env(RULES_TCL)
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set failures 0
set checked 0

proc um {dbu} { return [expr {double($dbu) / $::units}] }
proc dbu {microns} { return [expr {round($microns * $::units)}] }
proc name_of {object} { return [string map {\\ {}} [$object getName]] }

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

proc verdict {ok what} {
  incr ::checked
  if {$ok} {
    puts "check pass: $what"
  } else {
    puts "check FAIL: $what"
    incr ::failures
  }
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----- outline --------------------------------------------------------------
set die [$block getDieArea]
set width  [$die dx]
set height [$die dy]
verdict [expr {$width == [dbu $die_width] && $height == [dbu $die_height]}] \
  [format "die %.3f x %.3f um as the settings give" [um $width] [um $height]]
set ratio [expr {double($width) / $height}]
verdict [expr {abs($ratio - 1.3) <= 0.01}] [format "aspect ratio %.3f is 1.3:1, wider than tall" $ratio]

# ----- utilization (floorplan only) -----------------------------------------
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$stage eq "floorplan"} {
  set core [$block getCoreArea]
  set utilization [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
  verdict [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
    [format "utilization %.1f %% within %.0f %% of %.0f %%" [expr {100 * $utilization}] \
      [expr {100 * $utilization_margin}] [expr {100 * $target_utilization}]]
}

# ----- keep-out -------------------------------------------------------------
set half [expr {$keepout_size / 2.0}]
set keepout [list [dbu [expr {$die_width / 3.0 - $half}]] [dbu [expr {$die_height / 2.0 - $half}]] \
                  [dbu [expr {$die_width / 3.0 + $half}]] [dbu [expr {$die_height / 2.0 + $half}]]]
set in_keepout 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [box_list [$inst getBBox]] $keepout]} { incr in_keepout }
}
verdict [expr {$in_keepout == 0}] "keep-out free of cells ($in_keepout inside)"
set rows_in 0
foreach row [$block getRows] {
  if {[overlaps [box_list [$row getBBox]] $keepout]} { incr rows_in }
}
verdict [expr {$rows_in == 0}] "keep-out free of rows ($rows_in inside)"
foreach layer_name $keepout_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $layer_name} { continue }
    lassign [box_list $box] x1 y1 x2 y2
    lassign $keepout kx1 ky1 kx2 ky2
    if {$x1 <= $kx1 && $y1 <= $ky1 && $x2 >= $kx2 && $y2 >= $ky2} { set covered 1 }
  }
  verdict $covered "keep-out closed to signal routing on $layer_name"
}

# ----- macros ---------------------------------------------------------------
verdict [expr {[llength $macros] == 8}] "eight macros ([llength $macros])"
proc pin_side {inst} {
  # Side of the macro's bounding box that its signal pins lie on
  set box [$inst getBBox]
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} { continue }
    set pin_box [$iterm getBBox]
    lappend xs [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  }
  if {$xs eq ""} { return none }
  set mean [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
  return [expr {$mean > ([$box xMin] + [$box xMax]) / 2 ? "east" : "west"}]
}
foreach lane $macro_lanes side {west east} {
  set lane_macros {}
  foreach inst $macros {
    if {[string match "$lane$hier_separator*" [name_of $inst]]} { lappend lane_macros $inst }
  }
  verdict [expr {[llength $lane_macros] == 4}] "$lane has four macros"
  set facing [expr {$side eq "west" ? "east" : "west"}]
  set corners {}
  foreach inst $lane_macros {
    set box [$inst getBBox]
    set upright [expr {[$box dy] > [$box dx]}]
    set edge_ok [expr {$side eq "west" ? [$box xMin] >= 0 : [$box xMax] <= $width}]
    set vertical [expr {[$box yMin] == 0 ? "south" : ([$box yMax] == $height ? "north" : "none")}]
    verdict [expr {$upright && [pin_side $inst] eq $facing && $vertical ne "none" && [$inst isFixed]}] \
      "[name_of $inst] upright, fixed, pins facing $facing, flush $vertical"
    dict lappend corners $vertical $inst
  }
  foreach vertical {north south} {
    set pair [lsort -command [list apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}] \
      [expr {[dict exists $corners $vertical] ? [dict get $corners $vertical] : {}}]]
    if {[llength $pair] != 2} {
      verdict 0 "$lane has two macros in its $vertical corner"
      continue
    }
    lassign $pair west_macro east_macro
    set outer [expr {$side eq "west" ? $west_macro : $east_macro}]
    set flush [expr {$side eq "west" ? [[$outer getBBox] xMin] == 0 : [[$outer getBBox] xMax] == $width}]
    if {$side eq "west"} {
      set gap [expr {[[$east_macro getBBox] xMin] - [[$west_macro getBBox] xMax]}]
    } else {
      set gap [expr {[[$east_macro getBBox] xMin] - [[$west_macro getBBox] xMax]}]
    }
    verdict [expr {$flush && $gap >= [dbu $macro_pin_gap]}] \
      [format "%s %s pair flush in the corner, %.2f um before the pins" $lane $vertical [um $gap]]
  }
}

# ----- pins -----------------------------------------------------------------
set mid [expr {$height / 2}]
set band [dbu [expr {$pin_band_height / 2.0}]]
set center [expr {$width / 2}]
set clock_half [dbu [expr {$pin_clock_width / 2.0}]]
set port_side {}
foreach {side patterns} $pin_groups {
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { dict set port_side [$bterm getName] $side }
    }
  }
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set name [$bterm getName]
  if {![dict exists $port_side $name]} {
    lappend misplaced "$name (no side)"
    continue
  }
  set side [dict get $port_side $name]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name (no pin)"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lassign [box_list $box] x1 y1 x2 y2
      set y [expr {($y1 + $y2) / 2}]
      set x [expr {($x1 + $x2) / 2}]
      switch $side {
        west  { set ok [expr {$x1 == 0 && abs($y - $mid) <= $band && $layer in $pin_layers_horizontal}] }
        east  { set ok [expr {$x2 == $width && abs($y - $mid) <= $band && $layer in $pin_layers_horizontal}] }
        north { set ok [expr {$y2 == $height && $layer eq "M5"}] }
        south_middle { set ok [expr {$y1 == 0 && abs($x - $center) <= $clock_half && $layer in $pin_layers_vertical}] }
        south { set ok [expr {$y1 == 0 && $layer in $pin_layers_vertical}] }
      }
      if {!$ok} { lappend misplaced "$name ($side, $layer at [um $x] [um $y])" }
    }
  }
}
verdict [expr {[llength $misplaced] == 0}] "pins on their sides and layers ([llength $misplaced] off: [lrange $misplaced 0 4])"

# ----- routing layers -------------------------------------------------------
set top_signal [$tech findLayer [lindex $signal_layers 1]]
verdict [expr {$max_route eq [lindex $signal_layers 1] && [$top_signal getName] eq "M7"}] \
  "signal routing ends on $max_route"
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  foreach shape [wire_shapes $wire] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel]} {
      incr high_wires
    }
  }
}
verdict [expr {$high_wires == 0}] "no signal wire above M7 ($high_wires)"

# ----- reserved M7 tracks ---------------------------------------------------
set reserved_layer [$tech findLayer $rule_reserved_layer]
set pitch [dbu $rule_reserved_pitch_um]
set step [expr {$pitch * $rule_reserved_every}]
set first [dbu $rule_reserved_offset_um]
set half_width [expr {[dbu $rule_reserved_width_um] / 2}]

# A track within half a wire of the die edge is blocked only up to the edge
set full_height {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $reserved_layer && [$box yMin] <= 0 && [$box yMax] >= $height} {
    lappend full_height [list [$box xMin] [$box xMax]]
  }
}
set tracks 0
set obstructed 0
for {set track $first} {$track < $width} {incr track $step} {
  incr tracks
  set low  [expr {max(0, $track - $half_width)}]
  set high [expr {min($width, $track + $half_width)}]
  foreach span $full_height {
    lassign $span x1 x2
    if {$x1 <= $low && $x2 >= $high} {
      incr obstructed
      break
    }
  }
}
verdict [expr {$obstructed == $tracks}] "$obstructed of $tracks reserved $rule_reserved_layer tracks obstructed"
set on_reserved 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne $reserved_layer} { continue }
      set x1 [$shape xMin]
      set x2 [$shape xMax]
      set k [expr {($x1 - $first + $half_width) / $step}]
      for {set track [expr {$first + $k * $step}]} {$track - $half_width < $x2} {incr track $step} {
        if {$track + $half_width > $x1 && $track - $half_width < $x2} { incr on_reserved }
      }
    }
  }
}
verdict [expr {$on_reserved == 0}] "no supply shape on a reserved $rule_reserved_layer track ($on_reserved)"

# ----- scan chains (once stitched) ------------------------------------------
if {$stage eq "placed"} {
  set lengths {}
  set bad_ends 0
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set in_port [$block findBTerm [format $scan_in_pattern $chain]]
    set out_port [$block findBTerm [format $scan_out_pattern $chain]]
    if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL"} {
      lappend lengths 0
      continue
    }
    set net [$in_port getNet]
    set length 0
    set last ""
    set seen {}
    while {1} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"
            && [regexp $scan_cell_pattern [[[$iterm getInst] getMaster] getName]]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq "" || [dict exists $seen $next]} { break }
      dict set seen $next 1
      incr length
      set last $next
      set net [[$next findITerm QN] getNet]
      if {$net eq "NULL"} { break }
      # Buffers that repair put on the chain are followed
      while {1} {
        set buffer ""
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne ""
              && [regexp {^BUFx} [[[$iterm getInst] getMaster] getName]]} {
            set buffer [$iterm getInst]
          }
        }
        if {$buffer eq ""} { break }
        set out [[$buffer findITerm Y] getNet]
        if {$out eq "NULL"} { break }
        set has_si 0
        foreach iterm [$net getITerms] {
          if {[[$iterm getMTerm] getName] eq "SI"} { set has_si 1 }
        }
        if {$has_si || [lsearch [$out getBTerms] $out_port] >= 0} { break }
        set net $out
      }
    }
    set ends_at_port [expr {$net ne "NULL" && [lsearch [$net getBTerms] $out_port] >= 0}]
    if {!$ends_at_port} { set length -$length }
    if {$last ne "" && [string match "*$scan_sync_scope$hier_separator*" [name_of $last]]} { incr bad_ends }
    lappend lengths $length
  }
  set complete [expr {[llength [lsearch -all -exact -integer -not $lengths 0]] == $scan_chain_count
                      && [tcl::mathfunc::min {*}$lengths] > 0}]
  verdict $complete "$scan_chain_count chains from scan_in to scan_out (lengths $lengths)"
  if {$complete} {
    set spread [expr {double([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) \
                      / [tcl::mathfunc::max {*}$lengths]}]
    verdict [expr {$spread <= $scan_balance_max}] [format "chains within %.1f %% (%.2f %%)" \
      [expr {100 * $scan_balance_max}] [expr {100 * $spread}]]
  }
  verdict [expr {$bad_ends == 0}] "no chain ends on a synchronizer ($bad_ends)"
  set unscanned 0
  foreach inst [$block getInsts] {
    if {[regexp $scan_swap_pattern [[$inst getMaster] getName]]} { incr unscanned }
  }
  verdict [expr {$unscanned == 0}] "every DFFHQN swapped for a scan flop ($unscanned left)"
}

# ----- verdict --------------------------------------------------------------
if {$checked == 0} {
  puts "check FAIL: nothing was checked"
  exit 1
}
puts "check summary: $stage, $checked checks, $failures failed, on $::env(CHECK_DB)"
exit [expr {$failures > 0}]
