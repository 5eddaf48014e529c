# ---------------------------------------------------------------------------
# floorplan.tcl : outline, macros, keep-out, rows, pins and regions
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
stage_settings floorplan

# ----- design ---------------------------------------------------------------
read_physical
read_libraries
read_verilog $::env(NETLIST)
link_design $design_top
timing_setup

# ----- outline and tracks ---------------------------------------------------
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

set block [block]
set die [$block getDieArea]
set width_dbu  [$die dx]
set height_dbu [$die dy]

# ----- macros ---------------------------------------------------------------
set macros [macro_instances]
if {[llength $macros] != 8} {
  flow_fail "expected 8 $macro_master macros, found [llength $macros]"
}

proc place_lane_macros {lane side} {
  global width_dbu height_dbu macro_pin_gap
  set lane_macros {}
  foreach inst [macro_instances] {
    if {[is_unit_member $inst $lane]} { lappend lane_macros $inst }
  }
  if {[llength $lane_macros] != 4} {
    flow_fail "lane $lane has [llength $lane_macros] macros, not 4"
  }
  set master [[lindex $lane_macros 0] getMaster]
  set macro_w [$master getWidth]
  set macro_h [$master getHeight]
  set step [expr {$macro_w + [dbu $macro_pin_gap]}]
  set ys [list [expr {$height_dbu - $macro_h}] [expr {$height_dbu - $macro_h}] 0 0]
  set offsets [list 0 $step 0 $step]
  foreach inst $lane_macros y $ys offset $offsets {
    if {$side eq "west"} {
      set x $offset
      set orient MY
    } else {
      set x [expr {$width_dbu - $macro_w - $offset}]
      set orient R0
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "macro %-32s %-2s at %8.3f %8.3f" [inst_name $inst] $orient [um $x] [um $y]]
  }
}

place_lane_macros [lindex $macro_lanes 0] west
place_lane_macros [lindex $macro_lanes 1] east

# ----- keep-out -------------------------------------------------------------
set half [expr {$keepout_size / 2.0}]
set keepout [list [dbu [expr {$keepout_center_x - $half}]] [dbu [expr {$keepout_center_y - $half}]] \
                  [dbu [expr {$keepout_center_x + $half}]] [dbu [expr {$keepout_center_y + $half}]]]
lassign $keepout kx1 ky1 kx2 ky2

set blockage [odb::dbBlockage_create $block $kx1 $ky1 $kx2 $ky2]
foreach layer_name $keepout_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set obstruction [odb::dbObstruction_create $block $layer $kx1 $ky1 $kx2 $ky2]
  $obstruction setExceptPGNetsObstruction
}

# Rows that touch the keep-out are split around it, on whole sites
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $ky1 || [$box yMin] >= $ky2} { continue }
  if {[$box xMax] <= $kx1 || [$box xMin] >= $kx2} { continue }
  set site [$row getSite]
  set site_w [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] ox oy
  set count [$row getSiteCount]
  set left_sites [expr {($kx1 - $ox) / $site_w}]
  set right_x [expr {$ox + (($kx2 - $ox + $site_w - 1) / $site_w) * $site_w}]
  set right_sites [expr {$count - ($right_x - $ox) / $site_w}]
  odb::dbRow_destroy $row
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $ox $oy $orient HORIZONTAL $left_sites $site_w
  }
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $right_x $oy $orient HORIZONTAL $right_sites $site_w
  }
}

# ----- taps -----------------------------------------------------------------
lassign $macro_row_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

# ----- regions --------------------------------------------------------------
# Each unit gets a vertical band whose free area holds its cells at one
# common density.
set units_area {}
set assigned {}
foreach unit $region_units {
  dict set units_area $unit 0.0
}
set all_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} { continue }
  lappend all_cells $inst
}
set shared_unit u_shared
foreach inst $all_cells {
  set home $shared_unit
  foreach unit $region_units {
    if {[is_unit_member $inst $unit]} { set home $unit }
  }
  dict lappend assigned $home $inst
}
set macro_area 0.0
set lane_macro_area {}
foreach unit $region_units {
  set area 0.0
  foreach inst $macros {
    if {[is_unit_member $inst $unit]} {
      set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
  }
  dict set lane_macro_area $unit $area
  set macro_area [expr {$macro_area + $area}]
  dict set units_area $unit [standard_cell_area [dict get $assigned $unit]]
}

set core_area [expr {[um $width_dbu] * [um $height_dbu]}]
set cell_area 0.0
foreach unit $region_units {
  set cell_area [expr {$cell_area + [dict get $units_area $unit]}]
}
set density [expr {$cell_area / ($core_area - $macro_area - $keepout_size * $keepout_size)}]

set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
set x_dbu 0
set region_report {}
foreach unit $region_units {
  set need [expr {[dict get $units_area $unit] / $density + [dict get $lane_macro_area $unit]}]
  if {$unit eq $shared_unit} {
    set need [expr {$need + $keepout_size * $keepout_size}]
  }
  set band [expr {round([dbu [expr {$need / [um $height_dbu]}]] / double($site_w)) * $site_w}]
  if {$unit eq [lindex $region_units end]} {
    set band [expr {$width_dbu - $x_dbu}]
  }
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_dbu 0 [expr {$x_dbu + $band}] $height_dbu
  set group [odb::dbGroup_create $region $unit]
  foreach inst [dict get $assigned $unit] {
    $group addInst $inst
  }
  lappend region_report [format "region %-9s x %8.3f .. %8.3f  width %7.3f  cells %9.1f um2" \
    $unit [um $x_dbu] [um [expr {$x_dbu + $band}]] [um $band] [dict get $units_area $unit]]
  set x_dbu [expr {$x_dbu + $band}]
}

# ----- pins -----------------------------------------------------------------
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {$names eq ""} {
    flow_fail "no port matches $patterns"
  }
  return [lsort -unique $names]
}

set mid [expr {$die_height / 2.0}]
set band_low  [expr {$mid - $pin_band_height / 2.0}]
set band_high [expr {$mid + $pin_band_height / 2.0}]
set center [expr {$die_width / 2.0}]
foreach {side patterns} $pin_groups {
  set names [port_names $patterns]
  switch $side {
    west  { set region "left:$band_low-$band_high" }
    east  { set region "right:$band_low-$band_high" }
    north { set region "top:*" }
    south_middle {
      set region "bottom:[expr {$center - $pin_clock_width / 2.0}]-[expr {$center + $pin_clock_width / 2.0}]"
    }
    south { set region "bottom:*" }
  }
  set_io_pin_constraint -pin_names $names -region $region
}

# The grid is built after the pins. A pin on or beside a strap of its layer
# cannot be reached cleanly, so the spans of the M5 and M6 strap pairs are
# kept free of pins on the edges that the straps meet.
stage_settings power
proc strap_spans {settings length} {
  set width   [dict get $settings width]
  set spacing [dict get $settings spacing]
  set pitch   [dict get $settings pitch]
  set spans {}
  for {set center [dict get $settings offset]} {$center - $width / 2.0 < $length} {set center [expr {$center + $pitch}]} {
    set low  [expr {max(0.0, $center - $width / 2.0 - $::pin_strap_margin)}]
    set high [expr {min($length, $center + $width * 1.5 + $spacing + $::pin_strap_margin)}]
    lappend spans [format "%.3f-%.3f" $low $high]
  }
  return $spans
}
set excludes {}
foreach span [strap_spans $m5_strap $die_width] {
  lappend excludes -exclude top:$span -exclude bottom:$span
}
foreach span [strap_spans $m6_strap $die_height] {
  lappend excludes -exclude left:$span -exclude right:$span
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical {*}$excludes

# ----- reserved M7 tracks ---------------------------------------------------
set reserved_layer [[ord::get_db_tech] findLayer $rule_reserved_layer]
set pitch [dbu $rule_reserved_pitch_um]
set step [expr {$pitch * $rule_reserved_every}]
set half_width [expr {[dbu $rule_reserved_width_um] / 2}]
set reserved_count 0
for {set x [dbu $rule_reserved_offset_um]} {$x < $width_dbu} {incr x $step} {
  odb::dbObstruction_create $block $reserved_layer \
    [expr {max(0, $x - $half_width)}] 0 [expr {min($width_dbu, $x + $half_width)}] $height_dbu
  incr reserved_count
}

# ----- report ---------------------------------------------------------------
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set report [open $build_dir/02_floorplan.rpt w]
puts $report [format "die            %.3f x %.3f um (%.3f:1)" [um $width_dbu] [um $height_dbu] \
  [expr {double($width_dbu) / $height_dbu}]]
puts $report [format "core area      %.1f um2" $core_area]
puts $report [format "cell area      %.1f um2" $cell_area]
puts $report [format "macro area     %.1f um2" $macro_area]
puts $report [format "utilization    %.1f %%  (target %.0f %%)" [expr {100 * $utilization}] \
  [expr {100 * $target_utilization}]]
puts $report [format "unit density   %.1f %%" [expr {100 * $density}]]
set outline_area [expr {($cell_area + $macro_area) / $target_utilization}]
set outline_width [expr {sqrt($outline_area * $die_width / $die_height)}]
puts $report [format "outline at %.0f %%  %.1f x %.1f um" [expr {100 * $target_utilization}] \
  $outline_width [expr {$outline_width * $die_height / $die_width}]]
puts $report [format "keep-out       %.3f %.3f %.3f %.3f um" [um $kx1] [um $ky1] [um $kx2] [um $ky2]]
puts $report "reserved       $reserved_count $rule_reserved_layer tracks"
foreach line $region_report { puts $report $line }
close $report
puts [exec cat $build_dir/02_floorplan.rpt]

if {abs($utilization - $target_utilization) > $utilization_margin} {
  flow_fail [format "utilization %.1f %% is off the target; derive the outline again" [expr {100 * $utilization}]]
}

save_stage 02_floorplan
