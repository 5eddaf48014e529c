# ---------------------------------------------------------------------------
# reports.tcl : outputs and sign-off style reports of a routed stage
# ---------------------------------------------------------------------------

# Written before extraction, which drops the router's patches from the session
proc write_outputs {stage} {
  save_stage $stage 1
  write_verilog -remove_cells [concat $::fill_masters $::tap_master] $::build_dir/$stage.v
}

proc routed_report {stage what} {
  global build_dir timing_paths
  # The timer sees extracted wires only once they are read back
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $build_dir/$stage.spef
  read_spef $build_dir/$stage.spef
  clock_tree_timing
  stage_summary $stage $what
  report_checks -path_delay max -scene ss -group_path_count $timing_paths -format end > $build_dir/$stage.timing.rpt
  report_checks -path_delay min -scene ff -group_path_count $timing_paths -format end >> $build_dir/$stage.timing.rpt
  report_checks -path_delay min -scene ss -group_path_count $timing_paths -format end >> $build_dir/$stage.timing.rpt
  report_checks -path_delay max -scene ss -fields {fanout cap slew} >> $build_dir/$stage.timing.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/$stage.limits.rpt
  set channel [open $build_dir/$stage.summary.txt a]
  puts $channel [format "limit misses   %10d  (slew, capacitance, fanout)" [limit_violations]]
  close $channel
}

proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                + [sta::max_fanout_violation_count]}]
}

# Static drop at the slow corner, fed at the M8 and M9 supply pins
proc drop_report {stage} {
  global build_dir power_net ground_net ir_supply_volts ir_input_activity
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance
  set_power_activity -input -activity $ir_input_activity
  set_pdnsim_net_voltage -net $power_net -voltage $ir_supply_volts
  set_pdnsim_net_voltage -net $ground_net -voltage 0
  set channel [open $build_dir/$stage.summary.txt a]
  foreach net [list $power_net $ground_net] {
    set csv_file $build_dir/${stage}_ir_$net.csv
    analyze_power_grid -net $net -voltage_file $csv_file -corner ss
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
}
