# ---------------------------------------------------------------------------
# views.tcl : timing, parasitic, constraint and abstract views
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
stage_settings route

foreach name {VIEW_CORNER VIEW_MODE VIEW_SDC VIEW_PARTS VIEW_DIR} {
  if {![info exists ::env($name)]} { flow_fail "$name is not set" }
}
set corner $::env(VIEW_CORNER)
set mode   $::env(VIEW_MODE)
set parts  $::env(VIEW_PARTS)
set view_dir $::env(VIEW_DIR)
set corner_libs [dict create slow $slow_libs typical $typical_libs fast $fast_libs]
if {![dict exists $corner_libs $corner]} { flow_fail "no corner $corner" }

# One corner a session: with several loaded, a fast view takes slow
# clock-to-output times
read_db $build_dir/11_eco.odb
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# ----- parasitics -----------------------------------------------------------
# The kit has one set of extraction rules, so the corners share wires
# The timer sees them once they are read back, and the port budgets are
# set again on the extracted tree
extract_parasitics -ext_model_file $extraction_rules
set spef_file $view_dir/${design_top}_$corner.spef
if {"spef" ni $parts} {
  set spef_file $view_dir/${design_top}_$mode.scratch.spef
}
write_spef $spef_file
read_spef $spef_file
if {"spef" ni $parts} {
  file delete $spef_file
}
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ----- timing model ---------------------------------------------------------
if {"lib" in $parts} {
  write_timing_model -library_name ${design_top}_$corner -cell_name $design_top \
    $view_dir/${design_top}_$corner.lib
}

# ----- constraints ----------------------------------------------------------
if {"sdc" in $parts} {
  write_sdc $view_dir/${design_top}_$mode.sdc
}

# ----- abstract -------------------------------------------------------------
# The keep-out and the reserved M7 tracks go into the abstract as they are
# in the database, so that a parent routes around them.
if {"lef" in $parts} {
  set lef_file $view_dir/$design_top.lef
  write_abstract_lef $lef_file
  set extra {}
  foreach obstruction [[block] getObstructions] {
    set box [$obstruction getBBox]
    lappend extra "    LAYER [[$box getTechLayer] getName] ;"
    lappend extra [format "      RECT %.4f %.4f %.4f %.4f ;" [um [$box xMin]] [um [$box yMin]] \
      [um [$box xMax]] [um [$box yMax]]]
  }
  set channel [open $lef_file]
  set text [read $channel]
  close $channel
  set at [string first "\n  OBS\n" $text]
  if {$at < 0} { flow_fail "no OBS section in $lef_file" }
  set at [expr {$at + [string length "\n  OBS\n"]}]
  set text "[string range $text 0 [expr {$at - 1}]][join $extra \n]\n[string range $text $at end]"
  set channel [open $lef_file w]
  puts -nonewline $channel $text
  close $channel
  puts "abstract: [expr {[llength $extra] / 2}] obstructions added to $lef_file"
}
