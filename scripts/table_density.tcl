# ---------------------------------------------------------------------------
# table_density.tcl : profile table density and routing demand by bin
# ---------------------------------------------------------------------------
# Environment: DENSITY_DB (database after a global route), DENSITY_CONGESTION
# (the global route's congestion report), DENSITY_REPORT (report file)

source flow/lib/common.tcl

set database    $::env(DENSITY_DB)
set congestion_file $::env(DENSITY_CONGESTION)
set report_file $::env(DENSITY_REPORT)
read_db $database

set table_prefix u_shared.u_profiles.
set bin_um 10.8
set block [block]
set die [$block getDieArea]
set bin [dbu $bin_um]
set columns [expr {int(ceil(double([$die dx]) / $bin))}]
set rows    [expr {int(ceil(double([$die dy]) / $bin))}]
set site_w  [dbu $rule_site_width_um]

# ----- clipped area ---------------------------------------------------------
proc spread {table x1 y1 x2 y2 value} {
  upvar $table cells
  global bin columns rows
  set c1 [expr {max(0, $x1 / $bin)}]
  set c2 [expr {min($columns - 1, ($x2 - 1) / $bin)}]
  set r1 [expr {max(0, $y1 / $bin)}]
  set r2 [expr {min($rows - 1, ($y2 - 1) / $bin)}]
  set area [expr {double($x2 - $x1) * ($y2 - $y1)}]
  if {$area <= 0} { return }
  for {set c $c1} {$c <= $c2} {incr c} {
    for {set r $r1} {$r <= $r2} {incr r} {
      set w [expr {min($x2, ($c + 1) * $bin) - max($x1, $c * $bin)}]
      set h [expr {min($y2, ($r + 1) * $bin) - max($y1, $r * $bin)}]
      if {$w <= 0 || $h <= 0} { continue }
      set key $c,$r
      if {![info exists cells($key)]} { set cells($key) 0.0 }
      set cells($key) [expr {$cells($key) + $value * $w * $h / $area}]
    }
  }
}

# ----- cells, padding and blockages -----------------------------------------
array set padded_master {}
foreach name $rule_padding_masters { set padded_master($name) 1 }
array set used {}
array set padded {}
array set table {}
array set blocked {}
set table_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} { continue }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  set area [expr {double($x2 - $x1) * ($y2 - $y1)}]
  if {[$master isBlock]} {
    spread blocked $x1 $y1 $x2 $y2 $area
    continue
  }
  if {[string match FILLER* [$master getName]]} { continue }
  set pad 0
  if {[info exists padded_master([$master getName])]} {
    set pad [expr {2 * $rule_padding_sites * $site_w}]
  }
  spread used $x1 $y1 $x2 $y2 $area
  spread padded $x1 $y1 $x2 $y2 [expr {$area + double($pad) * ($y2 - $y1)}]
  if {[string match $table_prefix* [inst_name $inst]]} {
    spread table $x1 $y1 $x2 $y2 $area
    incr table_cells
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  spread blocked [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [expr {double([$box dx]) * [$box dy]}]
}

# ----- global-route overflow ------------------------------------------------
# The global route's congestion report lists each gcell that ends above its
# adjusted capacity, with its box in microns
array set overflow {}
set overflow_cells 0
set channel [open $congestion_file]
set excess 0
while {[gets $channel line] >= 0} {
  if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
    set excess [expr {$usage - $capacity}]
  } elseif {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x1 y1 x2 y2]} {
    set key [expr {int([dbu [expr {($x1 + $x2) / 2.0}]] / $bin)}],[expr {int([dbu [expr {($y1 + $y2) / 2.0}]] / $bin)}]
    if {![info exists overflow($key)]} { set overflow($key) 0 }
    incr overflow($key) $excess
    incr overflow_cells
  } elseif {[string match *capacity* $line] || [string match *bbox* $line]} {
    flow_fail "unread line in $congestion_file: $line"
  }
}
close $channel

# ----- report ---------------------------------------------------------------
set channel [open $report_file w]
puts $channel [format "bins of %.1f um, %d x %d; table cells %d" $bin_um $columns $rows $table_cells]
puts $channel [format "%-9s %-9s %7s %7s %7s %9s" column row "table" "cells" "padded" "overflow"]
set sums {all_free 0.0 all_used 0.0 all_padded 0.0 table_free 0.0 table_used 0.0 table_padded 0.0}
set worst_table_padded 0.0
set table_overflow 0
for {set r [expr {$rows - 1}]} {$r >= 0} {incr r -1} {
  for {set c 0} {$c < $columns} {incr c} {
    set key $c,$r
    set w [expr {min([$die dx], ($c + 1) * $bin) - $c * $bin}]
    set h [expr {min([$die dy], ($r + 1) * $bin) - $r * $bin}]
    set free [expr {double($w) * $h - ([info exists blocked($key)] ? $blocked($key) : 0.0)}]
    if {$free < 0.25 * $w * $h} { continue }
    set cell_area [expr {[info exists used($key)] ? $used($key) : 0.0}]
    set pad_area  [expr {[info exists padded($key)] ? $padded($key) : 0.0}]
    set table_area [expr {[info exists table($key)] ? $table($key) : 0.0}]
    set excess [expr {[info exists overflow($key)] ? $overflow($key) : 0}]
    dict set sums all_free   [expr {[dict get $sums all_free] + $free}]
    dict set sums all_used   [expr {[dict get $sums all_used] + $cell_area}]
    dict set sums all_padded [expr {[dict get $sums all_padded] + $pad_area}]
    set is_table [expr {$cell_area > 0 && $table_area > 0.5 * $cell_area}]
    if {$is_table} {
      dict set sums table_free   [expr {[dict get $sums table_free] + $free}]
      dict set sums table_used   [expr {[dict get $sums table_used] + $cell_area}]
      dict set sums table_padded [expr {[dict get $sums table_padded] + $pad_area}]
      set worst_table_padded [expr {max($worst_table_padded, $pad_area / $free)}]
      incr table_overflow $excess
    }
    puts $channel [format "%-9d %-9d %6.0f%% %6.1f%% %6.1f%% %9d" $c $r \
      [expr {$cell_area > 0 ? 100.0 * $table_area / $cell_area : 0.0}] [expr {100.0 * $cell_area / $free}] \
      [expr {100.0 * $pad_area / $free}] $excess]
  }
}
puts $channel ""
foreach {name label} {all "block" table "table bins"} {
  set free [dict get $sums ${name}_free]
  if {$free <= 0} { flow_fail "no bin of the $label holds cells" }
  puts $channel [format "density %-11s cells %5.1f %%  with padding %5.1f %%" $label \
    [expr {100.0 * [dict get $sums ${name}_used] / $free}] [expr {100.0 * [dict get $sums ${name}_padded] / $free}]]
}
puts $channel [format "worst table bin with padding %5.1f %%" [expr {100.0 * $worst_table_padded}]]
set all_overflow 0
foreach key [array names overflow] { incr all_overflow $overflow($key) }
puts $channel [format "global-route overflow  %d tracks on %d gcells, %d tracks in table bins" \
  $all_overflow $overflow_cells $table_overflow]
close $channel
puts [exec tail -5 $report_file]
