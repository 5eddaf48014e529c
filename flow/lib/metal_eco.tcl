# ---------------------------------------------------------------------------
# metal_eco.tcl : functional change on spare cells, metal only
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_lib_dir/clock_rules.tcl
source $flow_lib_dir/reports.tcl
stage_settings place
stage_settings clock
stage_settings route
stage_settings power
stage_settings eco

set base_odb $::env(ECO_BASE_ODB)
load_stage_corners $base_odb 1
set reserved_before [reserved_obstructions]

# ----- base cells -----------------------------------------------------------
# A metal-only change keeps every cell of the base, of the same master and
# in the same place; the stage checks that itself before writing anything.
proc cell_snapshot {} {
  set cells {}
  foreach inst [[block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}
set base_cells [cell_snapshot]

# ----- patch ----------------------------------------------------------------
# The edits go in between the start and end of the incremental global route,
# so that the router marks every touched net for rerouting. Only the touched
# nets lose their wires; the router keeps the rest unless it must move a
# neighbour to clear a rule.
routing_setup
global_route -start_incremental
source $flow_lib_dir/eco_apply.tcl
puts "metal eco: [llength $eco_touched_nets] nets touched"
set destroyed 0
foreach net $eco_touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "metal eco: wires of $destroyed nets destroyed"
global_route -end_incremental

set violations_file $build_dir/12_metal.drc.rpt
detailed_route -output_drc $violations_file -droute_end_iter $droute_end_iter \
  -droute_time_limit $droute_time_limit -bottom_routing_layer $min_route -top_routing_layer $max_route \
  -verbose 1

set markers 0
if {[file exists $violations_file]} {
  set channel [open $violations_file]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} { incr markers }
  }
  close $channel
}
# Every touched net with a driver and a load must have a wire again
set open 0
foreach net $eco_touched_nets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    puts "metal eco: touched net [$net getName] has no wire"
    incr open
  }
}
if {$open} { flow_fail "$open touched nets left without a wire" }
if {[reserved_obstructions] != $reserved_before} {
  flow_fail "reserved track obstructions changed from $reserved_before to [reserved_obstructions]"
}

# ----- cells unchanged ------------------------------------------------------
set after_cells [cell_snapshot]
set changed 0
dict for {name record} $base_cells {
  if {![dict exists $after_cells $name]} {
    puts "metal eco: cell $name was removed"
    incr changed
  } elseif {[dict get $after_cells $name] ne $record} {
    puts "metal eco: cell $name changed from $record to [dict get $after_cells $name]"
    incr changed
  }
}
dict for {name record} $after_cells {
  if {![dict exists $base_cells $name]} {
    puts "metal eco: cell $name was added"
    incr changed
  }
}
if {$changed} { flow_fail "$changed cells added, removed, moved or resized by a metal-only change" }

# ----- outputs --------------------------------------------------------------
write_outputs 12_metal

# ----- report ---------------------------------------------------------------
routed_report 12_metal "after the metal-only change, extracted wires"
drop_report 12_metal
set channel [open $build_dir/12_metal.summary.txt a]
puts $channel [format "nets rerouted  %10d" [llength $eco_touched_nets]]
puts $channel [format "router markers %10d" $markers]
close $channel
puts [exec cat $build_dir/12_metal.summary.txt]
if {$markers > 0} {
  flow_fail "$markers router violations left after the metal-only change"
}

# ----- timing ---------------------------------------------------------------
# No cell can be resized or added later, so the stage fails on any negative
# slack; the SDC's uncertainty already holds the sign-off's margins
set setup_slack [worst_slack -max -scene ss]
set hold_slack  [expr {min([worst_slack -min -scene ss], [worst_slack -min -scene ff])}]
puts [format "metal eco: setup %.2f ps at SS, hold %.2f ps at SS and FF" $setup_slack $hold_slack]
if {$setup_slack < 0 || $hold_slack < 0} {
  flow_fail [format "metal-only change misses timing: setup %.2f ps, hold %.2f ps" $setup_slack $hold_slack]
}
