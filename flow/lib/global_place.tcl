# ---------------------------------------------------------------------------
# global_place.tcl : timing-driven global placement and scan stitching
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
stage_settings scan
stage_settings place

load_stage $build_dir/04_power.odb

# ----- first placement ------------------------------------------------------
# The regions tile the die and are closed to cells of no group, so placement
# must not add buffers here; repair comes at detailed placement, where new
# cells join the region they land in.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0 \
  -pad_left $rule_padding_sites -pad_right $rule_padding_sites

# ----- spare cells ----------------------------------------------------------
# Spares go in before the chains are stitched, so their flops join a chain.
# They are legalized with the rest once, then fixed where they stand.
stage_settings floorplan
stage_settings spares
source $flow_lib_dir/spares.tcl
lassign [insert_spares] clusters spares
puts "spares: $spares cells in $clusters clusters"
puts "joined regions: [join_regions]"
detailed_placement -max_displacement $max_displacement
puts "spares held: [hold_spares 0]"

# ----- scan chains ----------------------------------------------------------
set block [block]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc by_x {a b} { return [expr {[lindex $a 1] - [lindex $b 1]}] }
proc by_y {a b} { return [expr {[lindex $a 2] - [lindex $b 2]}] }

proc port_net {name} {
  set port [[block] findBTerm $name]
  if {$port eq "NULL"} { flow_fail "no port $name" }
  return $port
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc is_sync_flop {inst} {
  return [string match "*$::scan_sync_scope$::hier_separator*" [inst_name $inst]]
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp $scan_cell_pattern [[$inst getMaster] getName]]} {
    lappend flops [concat [list $inst] [center $inst]]
  }
}
set total [llength $flops]
if {$total < $scan_chain_count} {
  flow_fail "only $total scan flops"
}

# Each chain takes a vertical strip, up its west half and down its east half,
# so it starts and ends near the south edge.
set flops [lsort -command by_x $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set stop [expr {($chain + 1) * $total / $scan_chain_count}]
  set strip [lrange $flops $start [expr {$stop - 1}]]
  set half [expr {[llength $strip] / 2}]
  set up   [lsort -command by_y [lrange $strip 0 [expr {$half - 1}]]]
  set down [lreverse [lsort -command by_y [lrange $strip $half end]]]
  set order {}
  foreach item [concat $up $down] { lappend order [lindex $item 0] }

  # No chain ends on a synchronizer stage
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [is_sync_flop [lindex $order $last]]} { incr last -1 }
  if {$last < [llength $order] - 1} {
    set tail [lrange $order [expr {$last + 1}] end]
    set order [concat [lrange $order 0 [expr {$last - 1}]] $tail [list [lindex $order $last]]]
  }
  lappend chains $order
  set start $stop
}

set report [open $build_dir/05_scan_chains.rpt w]
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set in_port  [port_net [format $scan_in_pattern $chain]]
  set out_port [port_net [format $scan_out_pattern $chain]]

  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block [$in_port getName]]
    $in_port connect $in_net
  }
  set previous $in_net
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [output_net $inst QN]
  }

  # The scan output was tied low; its tie cell goes if nothing else reads it
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    set readers 0
    set drivers {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr readers }
    }
    if {$readers == 0 && [llength [$old_net getBTerms]] == 0} {
      foreach driver $drivers {
        set single 1
        foreach iterm [$driver getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $old_net} { set single 0 }
        }
        if {$single && [string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  $out_port connect $previous

  lappend lengths [llength $order]
  puts $report [format "chain %d  %5d flops  %s -> %s" $chain [llength $order] \
    [inst_name [lindex $order 0]] [inst_name [lindex $order end]]]
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {double($longest - $shortest) / $longest}]
puts $report [format "chains %d, %d flops, lengths %d to %d (%.2f %% apart)" \
  $scan_chain_count $total $shortest $longest [expr {100 * $spread}]]
close $report
puts [exec cat $build_dir/05_scan_chains.rpt]
if {$spread > $scan_balance_max} {
  flow_fail "scan chains differ by more than [expr {100 * $scan_balance_max}] %"
}

# ----- placement with the chains --------------------------------------------
global_placement -timing_driven -incremental -density $place_density -keep_resize_below_overflow 0 \
  -pad_left $rule_padding_sites -pad_right $rule_padding_sites

# Global placement spreads by density and leaves cells in the keep-out;
# a legal placement here lets CI check the stage as placed
detailed_placement -max_displacement $max_displacement

lassign [spare_reach] reach farthest
puts [format "spares: farthest flop %.1f um from a cluster (%s)" $reach $farthest]
if {$reach > $spare_reach_max_um} {
  flow_fail "a flop lies [format %.1f $reach] um from the nearest spare cluster, over $spare_reach_max_um um"
}

estimate_parasitics -placement
report_worst_slack -max > $build_dir/05_global_place.timing.rpt
report_tns >> $build_dir/05_global_place.timing.rpt

save_stage 05_global_place
