# ---------------------------------------------------------------------------
# hold_report.tcl : hold misses and hold buffers by class of path
# ---------------------------------------------------------------------------

# ----- path classes ---------------------------------------------------------
proc pin_unit {name} {
  if {[regexp {^(u_lane_a|u_lane_b|u_shared)\.} $name -> unit]} { return $unit }
  return top
}

proc is_port_buffer {name} {
  return [regexp {^(input|output)[0-9]+/} $name]
}

proc is_macro_pin {name} {
  set inst [[block] findInst [lindex [split $name /] 0]]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

proc path_class {start end start_is_port end_is_port} {
  if {[string match */SI $end]} { return scan }
  if {[is_macro_pin $end]} { return "macro input" }
  if {[is_macro_pin $start]} { return "macro read" }
  if {$start_is_port || [is_port_buffer $start]} { return "input port" }
  if {$end_is_port || [is_port_buffer $end]} { return "output port" }
  if {[pin_unit $start] ne [pin_unit $end]} { return "across units" }
  return "within a unit"
}

# ----- ends below the margin ------------------------------------------------
# One line per end and scene, and a count by class, for the repair that follows
proc hold_ends_report {file_name margin} {
  set channel [open $file_name w]
  foreach scene {ss ff} {
    set counts {}
    set ends [find_timing_paths -path_delay min -scene $scene -slack_max $margin \
                -group_path_count 1000000 -endpoint_path_count 1]
    foreach path_end $ends {
      set start_pin [get_property $path_end startpoint]
      set end_pin   [get_property $path_end endpoint]
      set start [get_full_name $start_pin]
      set end   [get_full_name $end_pin]
      set class [path_class $start $end [$start_pin is_top_level_port] [$end_pin is_top_level_port]]
      dict incr counts $class
      puts $channel [format "end %-3s %8.1f  %-14s %s -> %s" $scene [get_property $path_end slack] $class $start $end]
    }
    dict for {class count} $counts {
      puts $channel [format "class %-3s %-14s %6d ends below %.0f ps" $scene $class $count $margin]
    }
    puts [format "hold ends below %.0f ps at %s: %d" $margin $scene [llength $ends]]
  }
  close $channel
}

# ----- hold buffers ---------------------------------------------------------
proc hold_buffers {} {
  set names {}
  foreach inst [[block] getInsts] {
    if {[string match hold* [$inst getName]]} { lappend names [$inst getName] }
  }
  return $names
}

# Each buffer added since 'before' counts to the class of the worst hold
# path through it
proc hold_buffer_report {file_name before} {
  set old {}
  foreach name $before { dict set old $name 1 }
  set counts {}
  set added 0
  foreach name [hold_buffers] {
    if {[dict exists $old $name]} { continue }
    incr added
    set worst ""
    foreach scene {ff ss} {
      set paths [find_timing_paths -path_delay min -scene $scene -through [get_pins $name/A] \
                   -group_path_count 1 -endpoint_path_count 1]
      foreach path_end $paths {
        if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} { set worst $path_end }
      }
    }
    if {$worst eq ""} {
      dict incr counts "no timed path"
      continue
    }
    set start_pin [get_property $worst startpoint]
    set end_pin   [get_property $worst endpoint]
    dict incr counts [path_class [get_full_name $start_pin] [get_full_name $end_pin] \
                        [$start_pin is_top_level_port] [$end_pin is_top_level_port]]
  }
  set channel [open $file_name w]
  dict for {class count} $counts {
    puts $channel [format "buffers %-14s %6d" $class $count]
  }
  puts $channel [format "buffers %-14s %6d" total $added]
  close $channel
  puts [exec cat $file_name]
}
