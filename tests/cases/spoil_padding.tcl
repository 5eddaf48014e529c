# ---------------------------------------------------------------------------
# spoil_padding.tcl : a padded cell moved against its neighbour
# ---------------------------------------------------------------------------

source tests/cases/spoil_setup.tcl

# Neighbours are the cells that the rule counts, taps included
set padded {}
foreach name $rule_padding_masters { dict set padded $name 1 }
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] || [$master isBlock] || [$master getType] eq "CORE_SPACER"} { continue }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} { continue }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

# The first padded cell with a cell east of it moves until the two abut
set moved ""
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set i 0} {$i < [llength $cells] - 1} {incr i} {
    lassign [lindex $cells $i] x1 x2 inst
    if {![dict exists $padded [[$inst getMaster] getName]]} { continue }
    set step [expr {[lindex $cells $i+1 0] - $x2}]
    lassign [$inst getLocation] x_origin y_origin
    $inst setLocation [expr {$x_origin + $step}] $y_origin
    set moved [$inst getName]
    break
  }
  if {$moved ne ""} { break }
}
if {$moved eq ""} {
  puts "spoil FAIL: no padded cell with an east neighbour"
  exit 1
}

write_spoiled "[plain $moved] moved [expr {double($step) / [$block getDbUnitsPerMicron]}] um east against its neighbour"
