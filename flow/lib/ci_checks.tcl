# ---------------------------------------------------------------------------
# ci_checks.tcl : constraints, macros and supplies after global placement
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
stage_settings floorplan

load_stage $build_dir/05_global_place.odb
set failures 0

proc ci_verdict {ok what} {
  if {$ok} {
    puts "ci pass: $what"
  } else {
    puts "ci FAIL: $what"
    incr ::failures
  }
}

# ----- constraints ----------------------------------------------------------
set setup_report $build_dir/ci_check_setup.rpt
sta::redirect_file_begin $setup_report
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
report_checks -unconstrained -path_delay max -group_path_count 5 -format end
sta::redirect_file_end
set channel [open $setup_report]
set setup_text [read $channel]
close $channel
set findings [regexp -all -line {^Warning: .*} $setup_text]
ci_verdict [expr {$findings == 0}] "check_setup clean ($findings findings, $setup_report)"
set unconstrained [regexp -all -line {\(unconstrained\)} $setup_text]
ci_verdict [expr {$unconstrained == 0}] "no unconstrained path ($unconstrained)"

# ----- macros ---------------------------------------------------------------
set block [block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [macro_instances]
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin]
                    && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  ci_verdict [expr {$inside && $on_grid && [$inst isFixed]}] "[inst_name $inst] inside the die, on grid, fixed"
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [inst_name $inst]]
}
set overlaps 0
foreach a $boxes {
  foreach b $boxes {
    lassign $a ax1 ay1 ax2 ay2 an
    lassign $b bx1 by1 bx2 by2 bn
    if {$an < $bn && $ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2} { incr overlaps }
  }
}
ci_verdict [expr {$overlaps == 0}] "no macros overlap ($overlaps)"
set legal [expr {![catch {check_placement -verbose} message]}]
ci_verdict $legal "check_placement clean[expr {$legal ? {} : ": $message"}]"

# ----- supplies -------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} { continue }
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? $power_net : $ground_net}]
    if {$net eq "NULL" || [$net getName] ne $want} { incr open_pins }
  }
}
ci_verdict [expr {$open_pins == 0}] "every supply pin on its net ($open_pins open)"
foreach net [list $power_net $ground_net] {
  set ok [expr {![catch {check_power_grid -net $net} message]}]
  ci_verdict $ok "$net grid connected[expr {$ok ? {} : ": $message"}]"
}

puts "ci summary: $failures failed"
exit [expr {$failures > 0}]
