# ---------------------------------------------------------------------------
# spoil_layout.tcl : a layout with one known fault for each check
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
set db [ord::get_db]
set tech [ord::get_db_tech]
proc dbu {microns} { return [expr {round($microns * [$::block getDbUnitsPerMicron])}] }

proc replace_wire {net layer_name x1 y1 x2 y2} {
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$::tech findLayer $layer_name] ROUTED
  $encoder addPoint $x1 $y1
  $encoder addPoint $x2 $y2
  $encoder end
}

# ----- rule 1: a buffered clock net on M3 -----------------------------------
set clock_net [$block findNet clknet_0_clk]
if {$clock_net eq "NULL"} { puts "spoil FAIL: no clknet_0_clk"; exit 1 }
odb::dbWire_destroy [$clock_net getWire]
replace_wire $clock_net M3 [dbu 20] [dbu 20] [dbu 20] [dbu 30]

# ----- rule 3: a signal wire on a reserved M7 track -------------------------
set track [dbu [expr {$rule_reserved_offset_um + 40 * $rule_reserved_every * $rule_reserved_pitch_um}]]
set signal_net [[$block findBTerm rst_n] getNet]
odb::dbWire_destroy [$signal_net getWire]
replace_wire $signal_net M7 $track [dbu 10] $track [dbu 30]

# ----- rule 2: a padded cell against its neighbour --------------------------
set padded {}
foreach name $rule_padding_masters { dict set padded $name 1 }
set rows {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set moved ""
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set i 0} {$i < [llength $cells] - 1} {incr i} {
    lassign [lindex $cells $i] x1 x2 inst
    if {![dict exists $padded [[$inst getMaster] getName]]} { continue }
    set next_x [lindex $cells $i+1 0]
    $inst setLocation [expr {$next_x - ($x2 - $x1)}] $y
    set moved [$inst getName]
    break
  }
  if {$moved ne ""} { break }
}

# ----- SLVT share: half the RVT cells become SLVT ---------------------------
set swapped 0
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_R$} $name -> base] && ![regexp {^(FILLER|TAPCELL)} $name] && [incr count] % 2} {
    set master [$db findMaster ${base}_ASAP7_75t_SL]
    if {$master ne "NULL" && [$inst swapMaster $master]} { incr swapped }
  }
}

# ----- clock: every tree buffer at the weakest drive ------------------------
set weak [$db findMaster BUFx2_ASAP7_75t_L]
set weakened 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] && [$inst swapMaster $weak]} { incr weakened }
}

# ----- utilization: one cell left unplaced ----------------------------------
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
    set unplaced [$inst getName]
    break
  }
}

# ----- scan: two neighbours of a chain trade places -------------------------
proc next_on_chain {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
  }
  return ""
}
set swapped_flops ""
foreach a [$block getInsts] {
  if {![regexp $scan_cell_pattern [[$a getMaster] getName]]} { continue }
  set b [next_on_chain $a]
  if {$b eq ""} { continue }
  set c [next_on_chain $b]
  if {$c eq ""} { continue }
  set d [next_on_chain $c]
  if {$d eq ""} { continue }
  set a_out [[$a findITerm QN] getNet]
  set b_out [[$b findITerm QN] getNet]
  set c_out [[$c findITerm QN] getNet]
  foreach flop [list $b $c $d] { [$flop findITerm SI] disconnect }
  [$c findITerm SI] connect $a_out
  [$b findITerm SI] connect $c_out
  [$d findITerm SI] connect $b_out
  set swapped_flops "[$b getName] and [$c getName]"
  break
}
if {$swapped_flops eq ""} { puts "spoil FAIL: no four flops in a row without buffers"; exit 1 }

write_db $::env(SPOILED_DB)
write_verilog -remove_cells {FILLER* TAPCELL*} [file rootname $::env(SPOILED_DB)].v
puts "spoil: clock net on M3, rst_n on a reserved track, [string map {\\ {}} $moved] moved against its neighbour,\
 $swapped cells to SLVT, $weakened clock buffers weakened, $unplaced unplaced, [string map {\\ {}} $swapped_flops] swapped in their chain"
