# ---------------------------------------------------------------------------
# common.tcl : shared steps of the layout flow
# ---------------------------------------------------------------------------

set flow_lib_dir [file dirname [file normalize [info script]]]
set block_dir    $::env(BLOCK_DIR)
set build_dir    $::env(BUILD_DIR)
set sdc_file     $::env(SDC_FILE)
set rules_file   $::env(RULES_TCL)

source $block_dir/setup.tcl
source $rules_file
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

proc stage_settings {name} {
  set path $::block_dir/$name.tcl
  if {[file exists $path]} {
    uplevel #0 [list source $path]
  }
}

proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# Setup is repaired at the slow corner and hold at both
proc read_corner_libraries {} {
  define_corners ss ff
  foreach lib $::slow_libs {
    read_liberty -corner ss $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner ff $lib
  }
}

proc read_physical {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

proc timing_setup {} {
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

# Padding is not kept in the database, so each placing stage sets it again
proc apply_padding {} {
  set_placement_padding -masters $::rule_padding_masters \
    -left $::rule_padding_sites -right $::rule_padding_sites
}

proc load_stage {odb} {
  read_db $odb
  read_libraries
  timing_setup
  apply_padding
}

proc load_stage_corners {odb {clocked 0}} {
  read_db $odb
  read_corner_libraries
  set ::clock_tree_built $clocked
  timing_setup
  if {$clocked} {
    set_propagated_clock [all_clocks]
  }
  apply_padding
}

# Behind the tree the SDC is read again, so that port budgets count from the
# registers' mean clock arrival
proc clock_tree_timing {} {
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
}

# Rule 1 holds clock nets above the last buffer level to the clock layers,
# and rule 3's obstructions stay in the database from the floorplan.
proc routing_setup {} {
  set clock_range [join $::rule_clock_layers -]
  set_routing_layers -signal $::min_route-$::max_route -clock $clock_range
  set_global_routing_layer_adjustment $::min_route-$::max_route $::layer_adjustment
  set held [hold_net_layers [restricted_clock_nets] {*}$::rule_clock_layers]
  puts "routing: $held clock nets held to $clock_range, [reserved_obstructions] reserved tracks obstructed"
}

proc reserved_obstructions {} {
  set layer [[ord::get_db_tech] findLayer $::rule_reserved_layer]
  set count 0
  foreach obstruction [[block] getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $layer} { incr count }
  }
  return $count
}

proc save_stage {name {with_def 0}} {
  write_db $::build_dir/$name.odb
  if {$with_def} {
    write_def $::build_dir/$name.def
  }
}

proc block {} {
  return [ord::get_db_block]
}

proc um {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc macro_instances {} {
  set macros {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $::macro_master} {
      lappend macros $inst
    }
  }
  return [lsort -command compare_names $macros]
}

# The netlist is flat; its names hold the hierarchy behind escapes
proc inst_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc compare_names {a b} {
  return [string compare [inst_name $a] [inst_name $b]]
}

proc is_unit_member {inst unit} {
  return [string match "$unit$::hier_separator*" [inst_name $inst]]
}

proc standard_cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} { continue }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

proc supply_connect {} {
  add_global_connection -net $::power_net -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net $::ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
}

proc flow_fail {message} {
  puts "FLOW-FAIL: $message"
  exit 1
}

# New cells from repair belong to no group, and the regions tile the die:
# each joins the region that it landed in.
proc join_regions {} {
  set joined 0
  set regions {}
  foreach region [[block] getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} { continue }
    foreach box [$region getBoundaries] {
      lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
    }
  }
  foreach inst [[block] getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed]} { continue }
    if {[[$inst getMaster] isBlock]} { continue }
    lassign [$inst getLocation] x y
    foreach region $regions {
      lassign $region x1 y1 x2 y2 group
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  return $joined
}

# The SDC sets ps, and the timer's commands answer in that unit
proc stage_summary {name what} {
  set summary $::build_dir/$name.summary.txt
  set channel [open $summary w]
  puts $channel "louise_aqm $what, SDC derates"
  foreach corner {ss ff} {
    puts $channel [format "%s setup WNS   %10.1f ps" $corner [worst_slack -max -scene $corner]]
    puts $channel [format "%s setup TNS   %10.1f ps" $corner [total_negative_slack -max -scene $corner]]
    puts $channel [format "%s hold WNS    %10.1f ps" $corner [worst_slack -min -scene $corner]]
    puts $channel [format "%s hold TNS    %10.1f ps" $corner [total_negative_slack -min -scene $corner]]
  }
  puts $channel [format "SLVT cells     %10.1f %%  (limit %.0f %%)" [expr {100 * [vt_share SL]}] \
    [expr {100 * $::slvt_share_max}]]
  set cells 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match FILLER* [$master getName]]} { incr cells }
  }
  puts $channel [format "instances      %10d  (no fill)" $cells]
  close $channel
  foreach corner {ss ff} {
    report_clock_latency -scenes $corner >> $summary
  }
  puts [exec cat $summary]
}

proc vt_share {tag} {
  set count 0
  set total 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCore]} { continue }
    if {[string match "TAPCELL*" [$master getName]]} { continue }
    incr total
    if {[string match "*_ASAP7_75t_$tag" [$master getName]]} { incr count }
  }
  return [expr {$total ? double($count) / $total : 0.0}]
}
