# ---------------------------------------------------------------------------
# spoil_slvt_share.tcl : half the RVT cells swapped to SLVT
# ---------------------------------------------------------------------------

source tests/cases/spoil_setup.tcl

set swapped 0
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER)} $name] || [$inst isDoNotTouch]} { continue }
  if {[regexp {^(.*)_ASAP7_75t_R$} $name -> base] && [incr count] % 2} {
    set master [$db findMaster ${base}_ASAP7_75t_SL]
    if {$master ne "NULL" && [$inst swapMaster $master]} { incr swapped }
  }
}

write_spoiled "$swapped cells swapped from RVT to SLVT"
