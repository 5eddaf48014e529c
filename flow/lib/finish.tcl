# ---------------------------------------------------------------------------
# finish.tcl : fill, supplies, final database, DEF and netlist
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_lib_dir/reports.tcl
stage_settings place
stage_settings clock
stage_settings route
stage_settings power

load_stage_corners $build_dir/09_route.odb 1

# ----- fill and supplies ----------------------------------------------------
filler_placement $fill_masters
supply_connect
check_placement -verbose

# ----- outputs --------------------------------------------------------------
write_outputs 10_final

# ----- report ---------------------------------------------------------------
routed_report 10_final "finished, extracted wires"
drop_report 10_final
puts [exec cat $build_dir/10_final.summary.txt]
