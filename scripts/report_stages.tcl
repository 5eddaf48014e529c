# ---------------------------------------------------------------------------
# report_stages.tcl : slack of the named pipeline stages and region density
# ---------------------------------------------------------------------------
# Environment: STAGE_DB (database), STAGE_REPORT (report file)

source flow/lib/common.tcl

set database    $::env(STAGE_DB)
set report_file $::env(STAGE_REPORT)
load_stage $database
estimate_parasitics -placement

# ----- stages ---------------------------------------------------------------
# Each stage is named by the registers that end it
set stages {
  "loop 1 (queue state)"       {u_lane_*.u_queue_state.loop_*}
  "WRED and threshold stage"   {u_lane_*.u_queue_state.check_*}
  "dequeue loop"               {u_lane_*.u_dequeue.*}
  "loop 2 (shared counters)"   {u_shared.u_ingress.ingress_* u_shared.u_ingress.pool_usage* u_shared.u_ingress.hdrm_pool_usage*}
  "XOFF"                       {u_shared.u_ingress.xoff*}
  "profile read"               {u_lane_*.stage2_entry*}
  "profile index"              {u_lane_*.prof_index* u_lane_*.queue_profile*}
  "profile table writes"       {u_shared.u_profiles.*}
  "egress-port counters"       {u_lane_*.u_port_count.*}
  "register file and AXI"      {u_shared.u_regs.* u_shared.u_axi.*}
}

set channel [open $report_file w]
puts $channel [format "%-28s %8s %8s  %s" stage "WNS ps" endpoints "worst endpoint"]
foreach {name patterns} $stages {
  set pins {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
        lappend pins {*}[get_pins -quiet -of_objects $cell -filter "direction == input && name == D"]
      }
    }
  }
  if {[llength $pins] == 0} {
    flow_fail "no register matches the stage '$name'"
  }
  set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    flow_fail "no timed path ends in the stage '$name'"
  }
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts $channel [format "%-28s %8.1f %8d  %s" $name $slack [llength $pins] $endpoint]
}

# ----- region density -------------------------------------------------------
puts $channel ""
puts $channel [format "%-10s %10s %10s %8s" region "area um2" "cells um2" density]
foreach region [[block] getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set area [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
  set cells 0.0
  set macros 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    if {$x < [$box xMin] || $x >= [$box xMax]} { continue }
    set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $size}]
    } elseif {[$master getType] eq "CORE"} {
      set cells [expr {$cells + $size}]
    }
  }
  set free [expr {$area - $macros}]
  puts $channel [format "%-10s %10.1f %10.1f %7.1f%%" [$region getName] $free $cells [expr {100.0 * $cells / $free}]]
}
close $channel
puts [exec cat $report_file]
