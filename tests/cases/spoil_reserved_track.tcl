# ---------------------------------------------------------------------------
# spoil_reserved_track.tcl : a signal wire on a reserved M7 track
# ---------------------------------------------------------------------------

source tests/cases/spoil_setup.tcl

# The 41st reserved track, well inside the core
set track [dbu [expr {$rule_reserved_offset_um + 40 * $rule_reserved_every * $rule_reserved_pitch_um}]]
set net [[$block findBTerm rst_n] getNet]
if {$net eq "NULL"} {
  puts "spoil FAIL: rst_n has no net"
  exit 1
}
replace_wire $net [list [list $rule_reserved_layer $track [dbu 10] $track [dbu 30]]]

write_spoiled "[plain [$net getName]] rerouted on the $rule_reserved_layer track at\
 [expr {double($track) / [$block getDbUnitsPerMicron]}] um"
