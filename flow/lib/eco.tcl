# ---------------------------------------------------------------------------
# eco.tcl : routed repair of the last setup, hold and limit misses
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_lib_dir/clock_rules.tcl
source $flow_lib_dir/reports.tcl
source $flow_lib_dir/hold_report.tcl
stage_settings place
stage_settings clock
stage_settings route
stage_settings power
stage_settings eco

load_stage_corners $build_dir/10_final.odb 1
read_spef $build_dir/10_final.spef
clock_tree_timing

# ----- misses ---------------------------------------------------------------
set setup_slack [worst_slack -max -scene ss]
set hold_slack  [expr {min([worst_slack -min -scene ss], [worst_slack -min -scene ff])}]
set limits      [limit_violations]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d limit misses before repair" $setup_slack $hold_slack $limits]
set repair [expr {$setup_slack < $eco_trigger || $hold_slack < $eco_trigger || $limits > 0}]

# ----- repair ---------------------------------------------------------------
set markers 0
if {$repair} {
  routing_setup
  remove_fillers
  set masters {}
  foreach inst [[block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  hold_ends_report $build_dir/11_eco.hold_ends.rpt $eco_hold_margin
  set hold_before [hold_buffers]
  repair_timing -hold -hold_margin $eco_hold_margin
  hold_buffer_report $build_dir/11_eco.hold_buffers.rpt $hold_before

  # Only new and resized cells move, so that the routes of the rest stay
  set locked {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  supply_connect
  global_route -end_incremental

  set violations_file $build_dir/11_eco.drc.rpt
  detailed_route -output_drc $violations_file -droute_end_iter $droute_end_iter \
    -droute_time_limit $droute_time_limit -bottom_routing_layer $min_route -top_routing_layer $max_route \
    -verbose 1
  if {[file exists $violations_file]} {
    set channel [open $violations_file]
    foreach line [split [read $channel] \n] {
      if {[string match "violation type:*" $line]} { incr markers }
    }
    close $channel
  }
  filler_placement $fill_masters
  supply_connect
}
check_placement -verbose

# ----- outputs --------------------------------------------------------------
write_outputs 11_eco

# ----- report ---------------------------------------------------------------
routed_report 11_eco "after the routed repair, extracted wires"
drop_report 11_eco
set channel [open $build_dir/11_eco.summary.txt a]
puts $channel [format "eco round      %10s" [expr {$repair ? "run" : "not needed"}]]
puts $channel [format "router markers %10d" $markers]
close $channel
puts [exec cat $build_dir/11_eco.summary.txt]
if {$markers > 0} {
  flow_fail "$markers router violations left after the repair"
}
