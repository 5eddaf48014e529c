# ---------------------------------------------------------------------------
# spoil_clock_drive.tcl : every clock tree buffer at the weakest drive
# ---------------------------------------------------------------------------

source tests/cases/spoil_setup.tcl

set weak [$db findMaster BUFx2_ASAP7_75t_L]
set weakened 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] && [$inst swapMaster $weak]} { incr weakened }
}
if {$weakened == 0} {
  puts "spoil FAIL: no clock buffer found"
  exit 1
}

write_spoiled "$weakened clock buffers swapped to BUFx2"
