# ---------------------------------------------------------------------------
# clock_sinks.tcl : clock arrivals at the macros and the port registers
# ---------------------------------------------------------------------------

foreach name {CHECK_DB CHECK_SPEF BLOCK_DIR SDC_FILE} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "sinks FAIL: $name is not set or missing"
    exit 1
  }
}
source $::env(BLOCK_DIR)/setup.tcl
source $::env(BLOCK_DIR)/clock.tcl

set corner slow
if {[info exists ::env(CHECK_CORNER)]} { set corner $::env(CHECK_CORNER) }
if {$corner ni {slow typical fast}} {
  puts "sinks FAIL: no corner $corner"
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

# ----- tree depth -----------------------------------------------------------
proc block {} { return [[[ord::get_db] getChip] getBlock] }

# Buffers and gates between the clk port and a pin, counted on the database
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return NULL }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return $other }
  }
  return NULL
}

proc tree_path {iterm} {
  set path {}
  set driver [driver_of $iterm]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    lappend path [$inst getName]
    set input NULL
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
        set input $other
        break
      }
    }
    if {$input eq "NULL"} { break }
    set driver [driver_of $input]
  }
  return $path
}

proc arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $value]} {
    puts "sinks FAIL: no arrival at $pin"
    exit 1
  }
  return $value
}

# ----- macros ---------------------------------------------------------------
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set name [$inst getName]
  set iterm [$inst findITerm rclk]
  set path [tree_path $iterm]
  puts [format "sinks macro %-28s %6.1f ps  levels %d  %s" $name [arrival $name/rclk] [llength $path] \
    [join [lreverse $path] " > "]]
}

# ----- registers by depth ----------------------------------------------------
# Clock gates are no sinks; a register behind one counts the gate as a level
set groups {}
foreach pin [all_registers -clock clk -rise_clock clk -clock_pins] {
  set name [get_full_name $pin]
  set inst [[block] findInst [get_full_name [get_property $pin instance]]]
  if {[regexp {^ICG} [[$inst getMaster] getName]]} { continue }
  set iterm [$inst findITerm [get_property $pin name]]
  set depth [llength [tree_path $iterm]]
  set part [lindex [split $name .] 0]
  if {$part ni {u_lane_a u_lane_b u_shared}} { set part other }
  set value [arrival $name]
  set key "$part $depth"
  if {![dict exists $groups $key]} { dict set groups $key [list 0 $value $value] }
  lassign [dict get $groups $key] count low high
  dict set groups $key [list [incr count] [expr {min($low, $value)}] [expr {max($high, $value)}]]
}
foreach key [lsort [dict keys $groups]] {
  lassign [dict get $groups $key] count low high
  puts [format "sinks registers %-8s levels %d  %5d at %6.1f to %6.1f ps" {*}$key $count $low $high]
}

# ----- registers at the ports -----------------------------------------------
foreach kind {inputs outputs} {
  if {$kind eq "inputs"} {
    set paths [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1]
  }
  set arrivals {}
  set others {}
  foreach path $paths {
    set pin [expr {$kind eq "inputs" ? [get_property $path endpoint] : [get_property $path startpoint]}]
    set inst [get_property $pin instance]
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {[llength $clock_pin] == 0} {
      if {[get_full_name $inst] ni $others} { lappend others [get_full_name $inst] }
      continue
    }
    if {[regexp {^ICG} [get_property [get_property $inst liberty_cell] name]]} {
      puts [format "sinks port gate %-7s %s at %.1f ps" $kind [get_full_name $clock_pin] \
        [arrival [get_full_name $clock_pin]]]
      continue
    }
    lappend arrivals [list [arrival [get_full_name $clock_pin]] [get_full_name $clock_pin]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  puts [format "sinks port registers on %-7s %5d, clock at %.1f (%s) to %.1f ps (%s)" $kind [llength $arrivals] \
    {*}[lindex $arrivals 0] {*}[lindex $arrivals end]]
  if {[llength $others]} {
    puts "sinks port paths on $kind also start or end at: [join $others {, }]"
  }
}
