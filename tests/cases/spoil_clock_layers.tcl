# ---------------------------------------------------------------------------
# spoil_clock_layers.tcl : the clock root net rerouted on M3
# ---------------------------------------------------------------------------

source tests/cases/spoil_setup.tcl

# Every straight piece of the root net is laid again along its centre line on
# M3, and the vias go. The net drives the first buffer level, so the
# specification's rule 1 holds it to M6 and M7.
set net [$block findNet clknet_0_clk]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  puts "spoil FAIL: no routed clknet_0_clk"
  exit 1
}
set paths {}
foreach shape [wire_shapes [$net getWire]] {
  if {[$shape isVia]} { continue }
  set dx [$shape getDX]
  set dy [$shape getDY]
  if {$dx >= $dy} {
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    lappend paths [list M3 [expr {[$shape xMin] + $dy / 2}] $y [expr {[$shape xMax] - $dy / 2}] $y]
  } else {
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    lappend paths [list M3 $x [expr {[$shape yMin] + $dx / 2}] $x [expr {[$shape yMax] - $dx / 2}]]
  }
}
replace_wire $net $paths

write_spoiled "clknet_0_clk rerouted on M3 in [llength $paths] pieces"
