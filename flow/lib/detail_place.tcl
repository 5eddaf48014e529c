# ---------------------------------------------------------------------------
# detail_place.tcl : repair, legal placement and placed timing
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
stage_settings scan
stage_settings place

load_stage $build_dir/05_global_place.odb
set_placement_padding -masters $rule_padding_masters -left $rule_padding_sites -right $rule_padding_sites

# ----- repair ---------------------------------------------------------------
# Electrical repair also builds the buffer tree of scan_en
estimate_parasitics -placement
repair_design -max_wire_length $repair_max_wire_um
puts "joined regions: [join_regions]"
detailed_placement -max_displacement $max_displacement

estimate_parasitics -placement
repair_timing -setup
puts "joined regions: [join_regions]"
detailed_placement -max_displacement $max_displacement
supply_connect

# ----- checks ---------------------------------------------------------------
check_placement -verbose

# ----- report ---------------------------------------------------------------
estimate_parasitics -placement
set summary $build_dir/06_detail_place.summary.txt
set channel [open $summary w]
puts $channel "louise_aqm placed, slow corner (SS), SDC derates, estimated wires"
# The timer answers in seconds
puts $channel [format "setup WNS      %10.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $channel [format "setup TNS      %10.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $channel [format "hold WNS       %10.1f ps  (ideal clocks)" [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts $channel [format "hold TNS       %10.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
puts $channel [format "SLVT cells     %10.1f %%  (limit %.0f %%)" [expr {100 * [vt_share SL]}] \
  [expr {100 * $slvt_share_max}]]
set cells 0
foreach inst [[block] getInsts] { if {![[$inst getMaster] isBlock]} { incr cells } }
puts $channel [format "instances      %10d" $cells]
close $channel
report_design_area
report_checks -path_delay max -group_path_count $timing_paths -format end > $build_dir/06_detail_place.timing.rpt
report_checks -path_delay max -fields {fanout cap slew} >> $build_dir/06_detail_place.timing.rpt
# Static drop at the slow corner, fed at the M8 and M9 supply pins
stage_settings power
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_power_activity -input -activity $ir_input_activity
set_pdnsim_net_voltage -net $power_net -voltage $ir_supply_volts
set_pdnsim_net_voltage -net $ground_net -voltage 0
set channel [open $summary a]
foreach net [list $power_net $ground_net] {
  set csv_file $build_dir/06_ir_$net.csv
  analyze_power_grid -net $net -voltage_file $csv_file
  set worst 0.0
  set csv [open $csv_file]
  gets $csv
  while {[gets $csv line] >= 0} {
    set voltage [lindex [split $line ,] end]
    if {![string is double -strict $voltage]} { continue }
    set drop [expr {$net eq $power_net ? $ir_supply_volts - $voltage : $voltage}]
    if {$drop > $worst} { set worst $drop }
  }
  close $csv
  puts $channel [format "IR drop %-6s %7.2f %%  (%.1f mV, input activity %.2f)" $net \
    [expr {100 * $worst / $ir_supply_volts}] [expr {1000 * $worst}] $ir_input_activity]
}
close $channel

set enable_net [[[block] findBTerm $scan_enable_port] getNet]
set channel [open $summary a]
puts $channel [format "scan_en loads  %10d  (buffer tree)" [llength [$enable_net getITerms]]]
close $channel
puts [exec cat $summary]

save_stage 06_detail_place 1
write_verilog $build_dir/06_detail_place.v
