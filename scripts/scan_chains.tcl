# ---------------------------------------------------------------------------
# scan_chains.tcl : order and polarity of each scan chain in a layout
# ---------------------------------------------------------------------------

foreach name {CHECK_DB BLOCK_DIR CHAINS_FILE} {
  if {![info exists ::env($name)]} {
    puts "chains FAIL: $name is not set"
    exit 1
  }
}
source $::env(BLOCK_DIR)/setup.tcl
source $::env(BLOCK_DIR)/scan.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Buffers and inverters that repair may put on a chain are followed
proc stage_output {iterm} {
  set inst [$iterm getInst]
  set name [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV|HB)} $name]} { return "" }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} {
      return [list [$output getNet] [string match INV* $name]]
    }
  }
  return ""
}

# Repair may split a chain's net with buffers that also feed logic: the
# search goes through every buffer and inverter until it meets a scan input
proc next_flop {net parity out_port} {
  set queue [list [list $net $parity]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} { continue }
    dict set seen $net 1
    if {[lsearch [$net getBTerms] $out_port] >= 0} { return [list port $parity] }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      if {[[$iterm getMTerm] getName] eq "SI" && [regexp $::scan_cell_pattern [[[$iterm getInst] getMaster] getName]]} {
        return [list [$iterm getInst] $parity]
      }
      set next [stage_output $iterm]
      if {$next ne ""} {
        lassign $next next_net inverted
        lappend queue [list $next_net [expr {$parity ^ $inverted}]]
      }
    }
  }
  return ""
}

set channel [open $::env(CHAINS_FILE) w]
set total 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set in_port  [$block findBTerm [format $scan_in_pattern $chain]]
  set out_port [$block findBTerm [format $scan_out_pattern $chain]]
  if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    puts "chains FAIL: chain $chain has no ports"
    exit 1
  }
  set net [$in_port getNet]
  set parity 0
  set flops {}
  set seen {}
  while {1} {
    set step [next_flop $net $parity $out_port]
    if {$step eq ""} {
      puts "chains FAIL: chain $chain breaks after [llength $flops] flops"
      exit 1
    }
    lassign $step flop parity
    if {$flop eq "port"} { break }
    if {[dict exists $seen $flop]} {
      puts "chains FAIL: chain $chain loops at [$flop getName]"
      exit 1
    }
    dict set seen $flop 1
    # The flop stores its scan input and drives its complement
    set parity [expr {$parity ^ 1}]
    lappend flops [list [string map {\\ {}} [$flop getName]] $parity]
    set net [[$flop findITerm QN] getNet]
  }
  puts $channel "chain $chain [llength $flops] $parity"
  foreach flop $flops {
    puts $channel "flop [lindex $flop 1] [lindex $flop 0]"
  }
  incr total [llength $flops]
  puts "chains: chain $chain, [llength $flops] flops, output polarity $parity"
}
close $channel
puts "chains: $total flops in $scan_chain_count chains written to $::env(CHAINS_FILE)"
