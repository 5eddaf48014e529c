# ---------------------------------------------------------------------------
# spoil_unplaced_cell.tcl : one tap cell left unplaced
# ---------------------------------------------------------------------------

source tests/cases/spoil_setup.tcl

set unplaced ""
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
    set unplaced [$inst getName]
    break
  }
}
if {$unplaced eq ""} {
  puts "spoil FAIL: no tap cell found"
  exit 1
}

write_spoiled "[plain $unplaced] unplaced"
