# ---------------------------------------------------------------------------
# check_clock.tcl : insertion delay and skew of a routed layout
# ---------------------------------------------------------------------------

foreach name {CHECK_DB CHECK_SPEF BLOCK_DIR SDC_FILE} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "clock FAIL: $name is not set or missing"
    exit 1
  }
}
source $::env(BLOCK_DIR)/setup.tcl
source $::env(BLOCK_DIR)/clock.tcl

# One corner alone, so that no arrival mixes corners. The limits are set at
# the slow corner; the others are read for the chip's tree.
set corner slow
if {[info exists ::env(CHECK_CORNER)]} { set corner $::env(CHECK_CORNER) }
if {$corner ni {slow typical fast}} {
  puts "clock FAIL: no corner $corner"
  exit 1
}
read_db $::env(CHECK_DB)
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# ----- arrivals -------------------------------------------------------------
# Late arrival of the rising edge at each sink, SDC derates included. Sinks
# are register and macro clock pins; clock gates are no sinks.
set limits [dict create clk $clock_insertion_limit aclk $aclk_insertion_limit]
set failures 0
set checked 0
foreach clock [dict keys $limits] {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    puts "clock FAIL: no clock $clock in $::env(SDC_FILE)"
    exit 1
  }
  set arrivals {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {[regexp {^ICG} $cell]} { continue }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "clock FAIL: no arrival at [get_full_name $pin]"
      exit 1
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
  if {[llength $arrivals] == 0} {
    puts "clock FAIL: $clock reaches no register"
    exit 1
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest first_pin
  lassign [lindex $arrivals end] latest last_pin
  set skew [expr {$latest - $earliest}]
  set limit [dict get $limits $clock]
  foreach {what value bound} [list insertion $latest $limit skew $skew $clock_skew_limit] {
    incr checked
    set ok [expr {$value <= $bound}]
    if {!$ok} { incr failures }
    puts [format "clock %s: %-4s %-9s %6.1f ps (limit %3.0f)" [expr {$ok ? "pass" : "FAIL"}] $clock $what $value $bound]
  }
  puts [format "clock %-4s %5d sinks, earliest %6.1f ps at %s" $clock [llength $arrivals] $earliest $first_pin]
  puts [format "clock %-4s              latest   %6.1f ps at %s" $clock $latest $last_pin]
}

puts "clock summary: $checked checks, $failures failed, $corner corner, late arrivals with derates, on $::env(CHECK_DB)"
exit [expr {$failures > 0}]
