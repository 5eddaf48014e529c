# ---------------------------------------------------------------------------
# detail_route.tcl : detailed route on the global route's guides
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_lib_dir/clock_rules.tcl
stage_settings place
stage_settings clock
stage_settings route

load_stage_corners $build_dir/08_grt.odb 1
set reserved_before [reserved_obstructions]

# ----- guides ---------------------------------------------------------------
# The layer rules are set again, since the router reads them from the session
routing_setup
set guided 0
foreach net [[block] getNets] {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
puts "nets with guides: $guided"
if {$guided == 0} {
  global_route -congestion_iterations $congestion_iterations
}

# ----- route ----------------------------------------------------------------
set violations_file $build_dir/09_route.drc.rpt
detailed_route -output_drc $violations_file -droute_end_iter $droute_end_iter \
  -droute_time_limit $droute_time_limit -bottom_routing_layer $min_route -top_routing_layer $max_route \
  -verbose 1

# ----- checks ---------------------------------------------------------------
set markers 0
if {[file exists $violations_file]} {
  set channel [open $violations_file]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} { incr markers }
  }
  close $channel
}
set reserved_after [reserved_obstructions]
if {$reserved_after != $reserved_before} {
  flow_fail "reserved track obstructions changed from $reserved_before to $reserved_after"
}
save_stage 09_route

# ----- report ---------------------------------------------------------------
# Extraction comes after the database is written, since it drops the router's
# patches from the session. The timer sees its wires once they are read back.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/09_route.spef
read_spef $build_dir/09_route.spef
clock_tree_timing
stage_summary 09_route "routed, extracted wires"
set channel [open $build_dir/09_route.summary.txt a]
puts $channel [format "router markers %10d  (%s)" $markers $violations_file]
close $channel
report_checks -path_delay max -scene ss -group_path_count $timing_paths -format end > $build_dir/09_route.timing.rpt
report_checks -path_delay min -scene ff -group_path_count $timing_paths -format end >> $build_dir/09_route.timing.rpt
report_checks -path_delay max -scene ss -fields {fanout cap slew} >> $build_dir/09_route.timing.rpt
puts [exec cat $build_dir/09_route.summary.txt]

if {$markers > 0} {
  flow_fail "$markers router violations left (see $violations_file)"
}
