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
