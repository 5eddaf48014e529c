# ---------------------------------------------------------------------------
# spoil_scan_chain.tcl : two neighbours of a scan chain swapped
# ---------------------------------------------------------------------------

source tests/cases/spoil_setup.tcl

proc next_on_chain {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
  }
  return ""
}

# In a run a-b-c-d of direct links, c now follows a and b follows c, so b and
# c trade places in the chain
set swapped ""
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
  set swapped "[plain [$b getName]] and [plain [$c getName]]"
  break
}
if {$swapped eq ""} {
  puts "spoil FAIL: no four flops in a row without buffers"
  exit 1
}

write_spoiled "$swapped swapped in their chain"
