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
# The model writer counts a generated clock from its own pin, so an arc from a
# register behind the aclk gate would leave out the tree up to the gate. The
# model is therefore written with clk alone, which the gate passes on.
if {"lib" in $parts} {
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      delete_generated_clock $clock
    }
  }
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${design_top}_$corner -cell_name $design_top \
    $view_dir/${design_top}_$corner.lib
}

# ----- constraints ----------------------------------------------------------
if {"sdc" in $parts} {
  write_sdc $view_dir/${design_top}_$mode.sdc
}

# ----- abstract -------------------------------------------------------------
# The keep-out and the reserved M7 tracks are obstructions of the database,
# which the abstract writer would copy, so that the chip could use neither.
# They are listed for scripts/abstract_lef.py and taken out of this session
# only, and the writer gives the block's own shapes unmerged.
if {"lef" in $parts} {
  set shapes [open $view_dir/$design_top.abstract.txt w]
  puts $shapes "dbu [[block] getDbUnitsPerMicron]"
  puts $shapes "reserved $rule_reserved_layer"
  foreach obstruction [[block] getObstructions] {
    set box [$obstruction getBBox]
    puts $shapes "free [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    odb::dbObstruction_destroy $obstruction
  }
  foreach blockage [[block] getBlockages] {
    odb::dbBlockage_destroy $blockage
  }

  # The supply pins are the straps of the top mesh
  set straps 0
  foreach net [list $power_net $ground_net] {
    foreach swire [[[block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni $supply_layers} { continue }
        puts $shapes "supply $net [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        incr straps
      }
    }
  }
  close $shapes
  if {$straps == 0} { flow_fail "no supply strap on $supply_layers" }

  write_abstract_lef -bloat_factor 0 $view_dir/$design_top.raw.lef
  puts "abstract: raw shapes and $straps supply straps written"
}
