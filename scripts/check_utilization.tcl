# ---------------------------------------------------------------------------
# check_utilization.tcl : cell, tap and macro area over the core
# ---------------------------------------------------------------------------

foreach name {CHECK_DB BLOCK_DIR} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "utilization FAIL: $name is not set or missing"
    exit 1
  }
}
source $::env(BLOCK_DIR)/setup.tcl
source $::env(BLOCK_DIR)/route.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / ($::units * $::units)}]
}

# Fill is free area; taps count, as in the sign-off figure
set cells 0.0
set taps 0.0
set macros 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} { incr unplaced }
  if {[$master isBlock]} {
    set macros [expr {$macros + [area $master]}]
  } elseif {[regexp {^TAPCELL} [$master getName]]} {
    set taps [expr {$taps + [area $master]}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cells [expr {$cells + [area $master]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($units * $units)}]
if {$core_area <= 0 || $cells == 0} {
  puts "utilization FAIL: no core or no cells in $::env(CHECK_DB)"
  exit 1
}
if {$unplaced} {
  puts "utilization FAIL: $unplaced instances are not placed"
  exit 1
}

set utilization [expr {($cells + $taps + $macros) / $core_area}]
set limit $utilization_max
puts [format "utilization cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2" \
  $cells $taps $macros $core_area]
set ok [expr {$utilization <= $limit}]
puts [format "utilization %s: %.1f %% (limit %.0f %%), on %s" [expr {$ok ? "pass" : "FAIL"}] \
  [expr {100 * $utilization}] [expr {100 * $limit}] $::env(CHECK_DB)]
exit [expr {!$ok}]
