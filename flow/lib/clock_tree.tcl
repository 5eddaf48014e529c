# ---------------------------------------------------------------------------
# clock_tree.tcl : clk and aclk trees, then repair at both corners
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_lib_dir/clock_rules.tcl
source $flow_lib_dir/hold_report.tcl
stage_settings place
stage_settings clock
stage_settings scan

load_stage_corners $build_dir/06_detail_place.odb

# ----- regions --------------------------------------------------------------
# The lane regions served placement. They tile the die and are closed to
# cells of no group, which would leave tree and hold buffers no room.
foreach region [[block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# ----- port buffers ---------------------------------------------------------
# Every switching port gets a buffer between it and its logic. buffer_ports
# passes over inputs under case analysis (scan_en, scan_mode), so any input
# still read by logic gets one of its own; the clock port feeds the tree.
buffer_ports -inputs -outputs
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} { continue }
  if {[$net getSigType] in {POWER GROUND}} { continue }
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]]
      puts "port buffer on [$bterm getName]"
      break
    }
  }
}

# Later repairs would size, rebuild or remove them, so they are held
set held 0
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} { continue }
  foreach iterm [$net getITerms] {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
      incr held
    }
  }
}
puts "port buffers held: $held"
detailed_placement -max_displacement $max_displacement

# ----- macro clock pins -----------------------------------------------------
# The tree builder would give the macros a tree of their own, clocked well
# before the registers, so their clock pins wait outside the tree.
set macro_clocks {}
foreach inst [macro_instances] {
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      flow_fail "[inst_name $inst]/$pin has no clock net"
    }
    lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# ----- tree -----------------------------------------------------------------
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -max_skew $clock_max_skew

# ----- macros on the register tree ------------------------------------------
# Each macro's clock pins get a buffer of their own, fed by the net that feeds
# the leaf buffer nearest to them, so that they are clocked with that leaf.
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set master [[$iterm getInst] getMaster]
      if {[clock_cell_kind $master] eq "buffer"} {
        set output [pin_net [$iterm getInst] output]
        if {$output ne "NULL"} { lappend queue $output }
      } elseif {[$master isSequential] && [clock_cell_kind $master] ne "gate"} {
        incr registers
      }
    }
    if {$registers} { lappend leaves $net }
  }
  return $leaves
}

proc pin_net {inst direction} {
  foreach iterm [$inst getITerms] {
    if {$direction eq "output" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
if {$buffer_master eq "NULL"} { flow_fail "no $macro_clock_buffer" }
set macro_pins {}
foreach item $macro_clocks {
  lassign $item iterm root_name
  dict lappend macro_pins [$iterm getInst] [list $iterm $root_name]
}
set leaves_of {}
set count 0
dict for {macro items} $macro_pins {
  set root_name [lindex $items 0 1]
  if {![dict exists $leaves_of $root_name]} {
    set root [[block] findNet $root_name]
    if {$root eq "NULL"} { flow_fail "clock net $root_name is gone after the tree" }
    dict set leaves_of $root_name [leaf_nets $root]
  }
  set xs {}
  set ys {}
  foreach item $items {
    set box [[lindex $item 0] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set px [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set py [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best ""
  set best_distance 0
  foreach net [dict get $leaves_of $root_name] {
    lassign [[net_driver $net] getLocation] dx dy
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { flow_fail "no leaf of $root_name for [inst_name $macro]" }
  set feed [pin_net [net_driver $best] input]
  for {set level 0} {$level < $macro_clock_lead} {incr level} {
    set driver [net_driver $feed]
    if {$driver eq "NULL" || [clock_cell_kind [$driver getMaster]] ne "buffer"} { break }
    set feed [pin_net $driver input]
  }

  # The buffer goes into the channel in front of the pins
  set box [$macro getBBox]
  set outward [expr {$px > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  set name [format "clkbuf_macro_%d" $count]
  set buffer [odb::dbInst_create [block] $buffer_master $name]
  set net [odb::dbNet_create [block] "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach item $items { [lindex $item 0] connect $net }
  $buffer setLocation [expr {$px + $outward * [dbu $macro_buffer_gap]}] $py
  $buffer setPlacementStatus PLACED
  puts [format "macro clock %-32s %s from %s, beside %s (%.1f um)" [inst_name $macro] $name \
    [$feed getName] [$best getName] [um $best_distance]]
  incr count
}
detailed_placement -max_displacement $max_displacement

# ----- scan order by clock leaf ---------------------------------------------
# Chains were stitched by location before the tree existed, so neighbours in a
# chain often hang on different leaves, and every such link is a hold path
# with the skew between two leaves. Within each chain the flops of one leaf now
# follow each other, leaves in the order that the chain first met them. The
# first and last flop stay, so the ports and the chain's end keep their links.
proc scan_next {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
  }
  return NULL
}

proc is_repeater {inst} {
  return [expr {![$inst isDoNotTouch] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}]
}

# Repair may have put buffers or inverters on a link, some of them feeding
# logic too, so the search goes through them to the next scan input
proc scan_successor {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} { continue }
    dict set seen $net 1
    set next [scan_next $net]
    if {$next ne "NULL"} { return $next }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
        lappend queue [pin_net [$iterm getInst] output]
      }
    }
  }
  return NULL
}

proc clock_leaf {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

set report [open $build_dir/07_scan_order.rpt w]
set runs_before 0
set runs_after 0
set chained 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set in_net [[[block] findBTerm [format $scan_in_pattern $chain]] getNet]
  set first [scan_successor $in_net]
  foreach iterm [$in_net getITerms] {
    if {$first eq "NULL" && [$iterm isInputSignal]} {
      set first [scan_successor [pin_net [$iterm getInst] output]]
    }
  }
  if {$first eq "NULL"} {
    set loads {}
    foreach iterm [$in_net getITerms] {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
    }
    flow_fail "chain $chain has no first flop behind [join $loads {, }]"
  }
  set order {}
  for {set inst $first} {$inst ne "NULL"} {set inst [scan_successor [[$inst findITerm QN] getNet]]} {
    lappend order $inst
  }
  incr chained [llength $order]

  set rank {}
  set keyed {}
  set previous ""
  foreach inst [lrange $order 1 end-1] {
    set leaf [clock_leaf $inst]
    if {![dict exists $rank $leaf]} { dict set rank $leaf [dict size $rank] }
    if {$leaf ne $previous} { incr runs_before }
    set previous $leaf
    lappend keyed [list [dict get $rank $leaf] $inst]
  }
  set middle {}
  foreach item [lsort -integer -index 0 $keyed] { lappend middle [lindex $item 1] }
  set new_order [concat [lrange $order 0 0] $middle [lrange $order end end]]

  # Every link but the port's is made again from the flop before it
  foreach inst [lrange $new_order 1 end] {
    [$inst findITerm SI] disconnect
  }
  for {set index 1} {$index < [llength $new_order]} {incr index} {
    set net [[[lindex $new_order [expr {$index - 1}]] findITerm QN] getNet]
    if {$net eq "NULL"} { flow_fail "[inst_name [lindex $new_order [expr {$index - 1}]]] has no scan output net" }
    [[lindex $new_order $index] findITerm SI] connect $net
  }
  set previous ""
  foreach inst $middle {
    if {[clock_leaf $inst] ne $previous} { incr runs_after }
    set previous [clock_leaf $inst]
  }
  puts $report [format "chain %d  %5d flops  %3d leaves" $chain [llength $new_order] [dict size $rank]]
}
puts $report "leaf changes along the chains: $runs_before before, $runs_after after"
close $report
puts [exec cat $build_dir/07_scan_order.rpt]

# Repeaters that fed only the old links are left without a load
set unloaded 0
set found 1
while {$found} {
  set found 0
  foreach inst [[block] getInsts] {
    if {![is_repeater $inst]} { continue }
    set output [pin_net $inst output]
    if {$output eq "NULL" || [llength [$output getBTerms]] || [llength [$output getITerms]] > 1} { continue }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr unloaded
    set found 1
  }
}
puts "repeaters left without a load and removed: $unloaded"

set scan_flops 0
foreach inst [[block] getInsts] {
  if {[regexp $scan_cell_pattern [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$chained != $scan_flops} { flow_fail "chains hold $chained of $scan_flops scan flops" }

# ----- spare flops ----------------------------------------------------------
# The tree has its sinks, so the spare flops are held like the other spares
source $flow_lib_dir/spares.tcl
puts "spares held: [hold_spares 1]"

# ----- repair ---------------------------------------------------------------
clock_tree_timing
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
hold_ends_report $build_dir/07_cts.hold_ends.rpt $hold_margin
set hold_before [hold_buffers]
repair_timing -hold -hold_margin $hold_margin
hold_buffer_report $build_dir/07_cts.hold_buffers.rpt $hold_before
detailed_placement -max_displacement $max_displacement
supply_connect
check_placement -verbose

# ----- report ---------------------------------------------------------------
estimate_parasitics -placement
stage_summary 07_cts "after the tree, estimated wires"
report_clock_skew -scene ss > $build_dir/07_cts.clock.rpt
report_clock_skew -scene ff >> $build_dir/07_cts.clock.rpt
report_checks -path_delay max -scene ss -group_path_count $timing_paths -format end > $build_dir/07_cts.timing.rpt
report_checks -path_delay min -scene ff -group_path_count $timing_paths -format end >> $build_dir/07_cts.timing.rpt

save_stage 07_cts
