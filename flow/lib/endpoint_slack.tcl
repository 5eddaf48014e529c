# ---------------------------------------------------------------------------
# endpoint_slack.tcl : setup slack of every endpoint of a routed layout
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
stage_settings route

set layout $::env(SLACK_LAYOUT)
set out_file $::env(SLACK_FILE)
read_db $layout.odb
read_libraries
read_spef $layout.spef
clock_tree_timing

# One line per endpoint, worst path only, at the slow corner
set report [file rootname $out_file].rpt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end > $report

set channel [open $report]
set out [open $out_file w]
puts $out "# setup slack at SS of every endpoint of $layout, written by flow/lib/endpoint_slack.tcl"
set count 0
while {[gets $channel line] >= 0} {
  if {[regexp {^(\S+) \([^)]*\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin slack]
      || [regexp {^(\S+) \(output\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin slack]} {
    puts $out "$pin\t$slack"
    incr count
  }
}
close $channel
close $out
puts "endpoint slack: $count endpoints in $out_file"
if {$count == 0} { flow_fail "no endpoint read from $report" }
