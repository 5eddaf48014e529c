# ---------------------------------------------------------------------------
# spoil_setup.tcl : routed layout and helpers for a spoil case
# ---------------------------------------------------------------------------

foreach name {CHECK_DB SPOILED_DB BLOCK_DIR RULES_TCL} {
  if {![info exists ::env($name)]} {
    puts "spoil FAIL: $name is not set"
    exit 1
  }
}
source $::env(BLOCK_DIR)/setup.tcl
source $::env(BLOCK_DIR)/scan.tcl
source $::env(RULES_TCL)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set db    [ord::get_db]
set tech  [ord::get_db_tech]

proc dbu {microns} { return [expr {round($microns * [$::block getDbUnitsPerMicron])}] }

proc plain {name} { return [string map {\\ {}} $name] }

proc wire_shapes {wire} {
  set shapes {}
  set walker [odb::dbWireShapeItr]
  $walker begin $wire
  while {1} {
    set shape [odb::dbShape]
    if {![$walker next $shape]} { break }
    lappend shapes $shape
  }
  return $shapes
}

# A new wire of straight paths, each given as {layer x1 y1 x2 y2}
proc replace_wire {net paths} {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach path $paths {
    lassign $path layer x1 y1 x2 y2
    $encoder newPath [$::tech findLayer $layer] ROUTED
    $encoder addPoint $x1 $y1
    $encoder addPoint $x2 $y2
  }
  $encoder end
}

# The netlist goes beside the database, for the shift test
proc write_spoiled {message} {
  write_db $::env(SPOILED_DB)
  write_verilog -remove_cells {FILLER* TAPCELL*} [file rootname $::env(SPOILED_DB)].v
  puts "spoil: $message"
}
