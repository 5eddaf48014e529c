# ---------------------------------------------------------------------------
# hold_classes.tcl : hold buffers of a routed layout by class of path
# ---------------------------------------------------------------------------

foreach name {CHECK_DB CHECK_SPEF HOLD_REPORT} {
  if {![info exists ::env($name)]} {
    puts "hold FAIL: $name is not set"
    exit 1
  }
}
set flow_lib [file join [file dirname [info script]] .. flow lib]
source $flow_lib/common.tcl
source $flow_lib/hold_report.tcl
stage_settings place
stage_settings clock

load_stage_corners $::env(CHECK_DB) 1
read_spef $::env(CHECK_SPEF)
clock_tree_timing

# Every hold buffer in the layout counts, whichever stage added it
hold_buffer_report $::env(HOLD_REPORT) {}
hold_ends_report $::env(HOLD_REPORT).ends 10
puts "hold pass: [llength [hold_buffers]] buffers classified on $::env(CHECK_DB)"
