# ---------------------------------------------------------------------------
# spares.tcl : spare-cell clusters after the first placement
# ---------------------------------------------------------------------------

# Spare gates and their tie cell are held against repair from here on. Spare
# flops stay free until the clock tree is built, since the tree builder stops
# on a held sink; they are held once it has run.
proc spare_is_flop {master} {
  return [regexp $::scan_cell_pattern [$master getName]]
}

proc spare_blocked {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
  }
  return 0
}

proc insert_spares {} {
  set block [block]
  set die [$block getDieArea]
  set clearance [dbu $::spare_clearance]

  set blocked {}
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
  set half [expr {$::keepout_size / 2.0 + $::spare_clearance}]
  lappend blocked [list [dbu [expr {$::keepout_center_x - $half}]] [dbu [expr {$::keepout_center_y - $half}]] \
    [dbu [expr {$::keepout_center_x + $half}]] [dbu [expr {$::keepout_center_y + $half}]]]

  # ----- cluster centres ----------------------------------------------------
  set pitch_x [expr {double([$die dx]) / $::spare_columns}]
  set pitch_y [expr {double([$die dy]) / $::spare_rows}]
  set centres {}
  for {set row 0} {$row < $::spare_rows} {incr row} {
    for {set column 0} {$column < $::spare_columns} {incr column} {
      set x [expr {int([$die xMin] + ($column + 0.5) * $pitch_x)}]
      set y [expr {int([$die yMin] + ($row + 0.5) * $pitch_y)}]
      if {![spare_blocked $x $y $blocked]} { lappend centres [list $x $y] }
    }
  }

  # ----- nets shared by the clusters ----------------------------------------
  set clock_net [[$block findBTerm $::spare_clock_port] getNet]
  if {$clock_net eq "NULL"} { flow_fail "port $::spare_clock_port has no net" }
  set enable_net [[$block findBTerm $::scan_enable_port] getNet]
  if {$enable_net eq "NULL"} { flow_fail "port $::scan_enable_port has no net" }
  set tie_master [[ord::get_db] findMaster [lindex $::tie_lo 0]]
  set tie_pin [lindex $::tie_lo 1]

  # ----- clusters -----------------------------------------------------------
  set site_height [dbu 0.27]
  set count 0
  set cluster 0
  foreach centre $centres {
    lassign $centre cx cy
    set prefix [format "spare_c%02d" $cluster]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tielo]
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    [$tie findITerm $tie_pin] connect $tie_net
    set members [list $tie]

    foreach {name number} $::spare_kinds {
      set master [[ord::get_db] findMaster $name]
      if {$master eq "NULL"} { flow_fail "no spare master $name" }
      set kind [string tolower [lindex [split $name _] 0]]
      for {set index 0} {$index < $number} {incr index} {
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {POWER GROUND}} { continue }
          set pin [$mterm getName]
          if {[spare_is_flop $master]} {
            switch -- $pin {
              D   { [$inst findITerm D] connect $tie_net }
              SE  { [$inst findITerm SE] connect $enable_net }
              CLK { [$inst findITerm CLK] connect $clock_net }
            }
          } elseif {[$mterm getIoType] eq "INPUT"} {
            [$inst findITerm $pin] connect $tie_net
          }
        }
        lappend members $inst
        incr count
      }
    }

    # A compact block of rows around the centre; legalization settles it
    set offset_x 0
    set row 0
    set in_row 0
    foreach inst $members {
      set width [[$inst getMaster] getWidth]
      $inst setLocation [expr {$cx + $offset_x}] [expr {$cy + $row * $site_height}]
      $inst setPlacementStatus PLACED
      incr offset_x [expr {$width + [dbu 0.108]}]
      if {[incr in_row] == $::spare_row_cells} {
        set in_row 0
        set offset_x 0
        incr row
      }
      if {![spare_is_flop [$inst getMaster]]} { $inst setDoNotTouch 1 }
    }
    $tie_net setDoNotTouch 1
    incr cluster
  }
  global_connect
  return [list $cluster $count]
}

# Largest distance from a flop to the centre of its nearest cluster
proc spare_reach {} {
  set centres {}
  foreach inst [[block] getInsts] {
    if {[string match spare_*_tielo [$inst getName]]} { lappend centres [$inst getLocation] }
  }
  set worst 0
  set worst_name ""
  foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]]} { continue }
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} { continue }
    lassign [$inst getLocation] x y
    set best -1
    foreach centre $centres {
      lassign $centre cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best < 0 || $distance < $best} { set best $distance }
    }
    if {$best > $worst} {
      set worst $best
      set worst_name [inst_name $inst]
    }
  }
  return [list [um $worst] $worst_name]
}

proc hold_spares {with_flops} {
  set held 0
  foreach inst [[block] getInsts] {
    if {![string match spare_* [$inst getName]]} { continue }
    $inst setPlacementStatus FIRM
    if {$with_flops || ![spare_is_flop [$inst getMaster]]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  return $held
}
