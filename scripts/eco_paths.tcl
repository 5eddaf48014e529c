# ---------------------------------------------------------------------------
# eco_paths.tcl : slack through each spare cell of the patch
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow lib common.tcl]
stage_settings route

# One corner a session, as the sign-off times them
set corner $::env(PATHS_CORNER)
set layout $::env(PATHS_LAYOUT)
read_db $layout.odb
if {$corner eq "ss"} {
  set libs $::slow_libs
} elseif {$corner eq "ff"} {
  set libs $::fast_libs
} else {
  flow_fail "no corner $corner"
}
foreach lib $libs {
  read_liberty $lib
}
read_spef $layout.spef
clock_tree_timing

# Worst setup and hold path through the output of every used spare
set missing 0
foreach name $::env(PATHS_CELLS) {
  set pins [get_pins -quiet $name/Y]
  if {[llength $pins] == 0} {
    set pins [get_pins -quiet $name/QN]
  }
  if {[llength $pins] == 0} {
    puts "paths: FAIL no output pin on $name"
    incr missing
    continue
  }
  foreach kind {max min} {
    set paths [find_timing_paths -through $pins -path_delay $kind -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "paths: FAIL no $kind path through $name"
      incr missing
      continue
    }
    set path [lindex $paths 0]
    puts [format "paths %s %s %-24s %8.1f ps  %s" $corner [expr {$kind eq "max" ? "setup" : "hold "}] $name \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
if {$missing} { flow_fail "$missing spares without a timed path" }
