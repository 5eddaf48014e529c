# ---------------------------------------------------------------------------
# scan_swap.tcl : DFFHQN flops become SDFH scan flops
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
stage_settings scan

load_stage $build_dir/02_floorplan.odb

set block [block]
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  flow_fail "port $scan_enable_port is missing or has no net"
}
set enable_net [$enable_port getNet]

# ASAP7's SDFH stores like DFFHQN (QN = !D) while SE is low
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp $scan_swap_pattern $master_name -> drive flavour]} {
    if {[[$inst getMaster] isSequential]} { lappend kept $master_name }
    continue
  }
  set scan_master [[ord::get_db] findMaster [format $scan_master_format $drive $flavour]]
  if {$scan_master eq "NULL"} {
    flow_fail "no scan twin for $master_name"
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}

set report [open $build_dir/03_scan.rpt w]
puts $report "swapped        $swapped flops to SDFH"
set counts {}
foreach name $kept { dict incr counts $name }
dict for {name count} $counts {
  puts $report [format "not scanned    %-28s %d" $name $count]
}
close $report
puts [exec cat $build_dir/03_scan.rpt]

if {$swapped == 0} {
  flow_fail "no flop was swapped"
}
save_stage 03_scan
