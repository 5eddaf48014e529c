# ---------------------------------------------------------------------------
# global_route.tcl : global route under the layout rules, then repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_lib_dir/clock_rules.tcl
stage_settings place
stage_settings clock
stage_settings route

load_stage_corners $build_dir/07_cts.odb 1
set reserved_before [reserved_obstructions]

# ----- route ----------------------------------------------------------------
routing_setup
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $build_dir/08_grt.congestion.rpt -verbose

# ----- repair ---------------------------------------------------------------
estimate_parasitics -global_routing
clock_tree_timing
estimate_parasitics -global_routing
set setup_before [worst_slack -max -scene ss]
set hold_before  [worst_slack -min]
puts [format "global route: setup %.1f ps, hold %.1f ps before repair" $setup_before $hold_before]
if {$setup_before < $setup_margin || $hold_before < 0} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement -max_displacement $max_displacement
  supply_connect
  global_route -end_incremental -congestion_report_file $build_dir/08_grt.congestion.rpt
  estimate_parasitics -global_routing
}
check_placement -verbose

# ----- checks ---------------------------------------------------------------
set reserved_after [reserved_obstructions]
if {$reserved_after != $reserved_before || $reserved_after == 0} {
  flow_fail "reserved track obstructions changed from $reserved_before to $reserved_after"
}

# ----- report ---------------------------------------------------------------
stage_summary 08_grt "globally routed, wires from the global route"
set channel [open $build_dir/08_grt.summary.txt a]
puts $channel [format "reserved       %10d  %s obstructions" $reserved_after $rule_reserved_layer]
close $channel
report_checks -path_delay max -scene ss -group_path_count $timing_paths -format end > $build_dir/08_grt.timing.rpt
report_checks -path_delay min -scene ff -group_path_count $timing_paths -format end >> $build_dir/08_grt.timing.rpt
report_checks -path_delay max -scene ss -fields {fanout cap slew} >> $build_dir/08_grt.timing.rpt

save_stage 08_grt
