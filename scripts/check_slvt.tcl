# ---------------------------------------------------------------------------
# check_slvt.tcl : share of SLVT cells in a layout
# ---------------------------------------------------------------------------

foreach name {CHECK_DB BLOCK_DIR} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "slvt FAIL: $name is not set or missing"
    exit 1
  }
}
source $::env(BLOCK_DIR)/setup.tcl
read_db $::env(CHECK_DB)

# Fill, taps and macros are no logic and are not counted
set slvt_tag [lindex $vt_tags end]
set counts {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![$master isCore]} { continue }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} { continue }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> tag]} {
    puts "slvt FAIL: cell $name has no flavour in its name"
    exit 1
  }
  dict incr counts $tag
  incr total
}
if {$total == 0} {
  puts "slvt FAIL: no logic cell in $::env(CHECK_DB)"
  exit 1
}

set slvt [expr {[dict exists $counts $slvt_tag] ? [dict get $counts $slvt_tag] : 0}]
set share [expr {double($slvt) / $total}]
dict for {tag count} $counts {
  puts [format "slvt flavour %-3s %7d cells  %5.1f %%" $tag $count [expr {100.0 * $count / $total}]]
}
set ok [expr {$share <= $slvt_share_max}]
puts [format "slvt %s: %.1f %% of %d cells are SLVT (limit %.0f %%), on %s" [expr {$ok ? "pass" : "FAIL"}] \
  [expr {100 * $share}] $total [expr {100 * $slvt_share_max}] $::env(CHECK_DB)]
exit [expr {!$ok}]
