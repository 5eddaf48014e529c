# ---------------------------------------------------------------------------
# check_views.tcl : hand-off views read back as the chip reads them
# ---------------------------------------------------------------------------

foreach name {VIEWS BLOCK_DIR RULES_TCL CHECK_DIR} {
  if {![info exists ::env($name)]} {
    puts "views: setup     MISS $name is not set"
    puts "views: FAIL"
    exit 2
  }
}
source $::env(BLOCK_DIR)/setup.tcl
source $::env(BLOCK_DIR)/floorplan.tcl
source $::env(RULES_TCL)

set views     $::env(VIEWS)
set check_dir $::env(CHECK_DIR)
set part      [expr {[info exists ::env(CHECK_PART)] ? $::env(CHECK_PART) : "all"}]
set corners   {slow typical fast}
set modes     {func shift}
set corner_libs [dict create slow $slow_libs typical $typical_libs fast $fast_libs]

# ----- boundary of the comparison -------------------------------------------
# Both sides see the same ideal boundary: clk alone at the functional period,
# zero port delays, one input slew and one load. aclk is not created, so its
# registers are timed on clk through the clock gate, as the model does.
set input_slew       10
set output_load      10
set tolerance_ps     10.0

set port_groups {
  lane_req    {a_req_* b_req_*}
  lane_deq    {a_deq_* b_deq_*}
  axi_in      {s_axi_aresetn s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
               s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}
  axi_enable  {s_axi_aclken}
  reset       {rst_n}
  scan_in     {scan_in*}
  lane_rsp    {a_rsp_* b_rsp_*}
  lane_ready  {a_ready b_ready}
  xoff        {pfc_xoff*}
  axi_out     {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid
               s_axi_rdata* s_axi_rresp*}
  scan_out    {scan_out*}
}

proc finding {check status text} {
  puts [format "views: %-9s %-4s %s" $check $status $text]
  if {$status eq "MISS"} {
    incr ::misses
  }
}
set misses 0

proc port_group {name} {
  set base [regsub {\[\d+\]$} $name {}]
  foreach {group patterns} $::port_groups {
    foreach pattern $patterns {
      if {[string match $pattern $base] || [string match $pattern $name]} {
        return $group
      }
    }
  }
  return other
}
set unjudged_ports {clk scan_mode scan_en}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Port declarations of the block as the netlist gives them
proc block_ports {netlist} {
  set channel [open $netlist]
  set declarations {}
  set started 0
  while {[gets $channel line] >= 0} {
    if {[regexp "^\\s*module\\s+$::design_top\\M" $line]} {
      set started 1
      continue
    }
    if {!$started} { continue }
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\S+)\s*;} $line -> direction range name]} {
      lappend declarations [list $direction [string trim $range] $name]
    } elseif {[llength $declarations] > 0 && ![regexp {^\s*$} $line]} {
      break
    }
  }
  close $channel
  return $declarations
}

# ----- timing session -------------------------------------------------------
# One corner a session. The flat side reads the routed netlist and its
# parasitics, the model side a parent that holds the block as one cell.
proc time_ports {corner side} {
  set result [open $::check_dir/timing_${side}_$corner.txt w]
  read_lef $::tech_lef
  if {$side eq "flat"} {
    foreach lef [concat $::cell_lefs $::macro_lefs] {
      read_lef $lef
    }
    foreach lib [dict get $::corner_libs $corner] {
      read_liberty $lib
    }
    read_verilog $::views/$::design_top.v
    link_design $::design_top
    read_spef $::views/${::design_top}_$corner.spef
  } else {
    read_lef $::views/$::design_top.lef
    read_liberty $::views/${::design_top}_$corner.lib
    read_verilog $::check_dir/parent.v
    link_design ${::design_top}_parent
  }
  read_sdc $::check_dir/boundary.sdc
  read_sdc $::check_dir/derates_$side.sdc

  foreach port [concat [get_ports -filter "direction == input"] [get_ports -filter "direction == output"]] {
    set name [get_full_name $port]
    if {$name in $::unjudged_ports} { continue }
    set group [port_group $name]
    set direction [get_property $port direction]
    set figures {}
    foreach delay {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
      } else {
        set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
      }
      if {[llength $ends] == 0} {
        lappend figures none
      } else {
        lappend figures [format %.2f [get_property [lindex $ends 0] slack]]
      }
    }
    puts $result "$group $name $direction [join $figures { }]"
  }
  close $result
  puts "timing: $side $corner written"
}

# ----- constraints session --------------------------------------------------
proc read_constraints {mode} {
  foreach lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  read_verilog $::views/$::design_top.v
  link_design $::design_top
  read_sdc $::views/${::design_top}_$mode.sdc
  puts "constraints: $mode read"
}

# ----- feedthrough routing --------------------------------------------------
# A parent with a margin on every side holds the block from its abstract. A
# net on each reserved M7 track runs from a pin on the south edge to one on
# the north edge. M6 is given to the global router fully blocked, since it
# wants a layer in each direction, and detailed routing is held to M7.
proc route_tracks {} {
  read_lef $::tech_lef
  read_lef $::views/$::design_top.lef
  set db [ord::get_db]
  set tech [$db getTech]
  set block [odb::dbBlock_create [odb::dbChip_create $db] ${::design_top}_parent]
  set units [$tech getDbUnitsPerMicron]
  $block setDefUnits $units
  set to_dbu [list apply {{units microns} { expr {round($microns * $units)} }} $units]

  set margin [{*}$to_dbu [expr {32 * $::rule_reserved_pitch_um}]]
  set master [$db findMaster $::design_top]
  set width  [expr {[$master getWidth] + 2 * $margin}]
  set height [expr {[$master getHeight] + 2 * $margin}]
  $block setDieArea [odb::new_Rect 0 0 $width $height]
  set inst [odb::dbInst_create $block $master u_block]
  $inst setLocation $margin $margin
  $inst setPlacementStatus FIRM

  set layer [$tech findLayer $::rule_reserved_layer]
  set half [expr {[{*}$to_dbu $::rule_reserved_width_um] / 2}]
  set step [{*}$to_dbu [expr {$::rule_reserved_every * $::rule_reserved_pitch_um}]]
  set first [expr {$margin + [{*}$to_dbu $::rule_reserved_offset_um]}]
  set pin_length [{*}$to_dbu 0.2]
  set tracks {}
  for {set x $first} {$x + $half <= $margin + [$master getWidth]} {incr x $step} {
    set index [llength $tracks]
    lappend tracks $x
    set net [odb::dbNet_create $block track_$index]
    foreach {side bottom top direction} [list south 0 $pin_length INPUT \
                                             north [expr {$height - $pin_length}] $height OUTPUT] {
      set term [odb::dbBTerm_create $net track_${index}_$side]
      $term setIoType $direction
      set pin [odb::dbBPin_create $term]
      odb::dbBox_create $pin $layer [expr {$x - $half}] $bottom [expr {$x + $half}] $top
      $pin setPlacementStatus FIRM
    }
  }

  foreach other {M1 M2 M3 M4 M5 M6 M8 M9} {
    make_tracks $other -x_offset 0 -y_offset 0
  }
  set pitch $::rule_reserved_pitch_um
  make_tracks $::rule_reserved_layer -x_offset [expr {double($first % [{*}$to_dbu $pitch]) / $units}] \
    -x_pitch $pitch -y_offset [expr {$pitch / 2}] -y_pitch $pitch
  set_routing_layers -signal M6-$::rule_reserved_layer
  set_global_routing_layer_adjustment M6 1.0
  # Global routing only guides here. Over the block's densest M7 it reported
  # congestion (GRT-0116) though the line check finds every reserved track
  # free, so its congestion is let stand, and the detailed route and the
  # straight-wire test below judge the tracks.
  global_route -allow_congestion
  detailed_route -output_drc $::check_dir/tracks_drc.rpt \
    -bottom_routing_layer $::rule_reserved_layer -top_routing_layer $::rule_reserved_layer
  write_def $::check_dir/tracks.def
  write_file $::check_dir/tracks.txt "$width $height $pin_length $tracks\n"
  puts "tracks: [llength $tracks] nets routed"
}

# The routed parent is judged from its DEF: each net one straight wire on its
# own track, from one die edge to the other, and no violation reported
proc judge_tracks {} {
  foreach name {tracks.def tracks.txt tracks_drc.rpt} {
    if {![file exists $::check_dir/$name]} {
      finding tracks MISS "the routing run wrote no $name"
      return
    }
  }
  set channel [open $::check_dir/tracks.txt]
  set tracks [lassign [gets $channel] width height pin_length]
  close $channel
  set channel [open $::check_dir/tracks_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel

  set channel [open $::check_dir/tracks.def]
  set in_nets 0
  set net ""
  array set wires {}
  while {[gets $channel line] >= 0} {
    if {[string match "NETS *" $line]} { set in_nets 1; continue }
    if {!$in_nets} { continue }
    if {[string match "END NETS*" $line]} { break }
    if {[regexp {^\s*- (\S+)} $line -> net]} { continue }
    if {[regexp {(?:ROUTED|NEW) (\S+) \( (\d+) (\d+) \) \( (\S+) (\S+) \)} $line -> layer x1 y1 x2 y2]} {
      lappend wires($net) [list $layer $x1 $y1 $x2 $y2]
    } elseif {[regexp {(?:ROUTED|NEW) (\S+) \( (\d+) (\d+) \)( RECT| \S+)} $line -> layer x1 y1 what]} {
      lappend wires($net) [list $layer $x1 $y1 $x1 $y1 $what]
    }
  }
  close $channel

  set bad {}
  set index 0
  foreach x $tracks {
    set net track_$index
    incr index
    if {![info exists wires($net)]} {
      lappend bad "$net unrouted"
      continue
    }
    set low $height
    set high 0
    set fault ""
    foreach wire $wires($net) {
      lassign $wire layer x1 y1 x2 y2 what
      if {$x2 eq "*"} { set x2 $x1 }
      if {$y2 eq "*"} { set y2 $y1 }
      if {$layer ne $::rule_reserved_layer} { set fault "on $layer" }
      if {$x1 != $x || $x2 != $x} { set fault "off its track at x = $x1" }
      if {[string trim $what] ni {"" RECT}} { set fault "has a via" }
      set low  [expr {min($low, $y1, $y2)}]
      set high [expr {max($high, $y1, $y2)}]
    }
    if {$fault eq "" && ($low > $pin_length || $high < $height - $pin_length)} {
      set fault "spans only y = $low to $high"
    }
    if {$fault ne ""} {
      lappend bad "$net $fault"
    }
  }
  if {$violations > 0} {
    finding tracks MISS "the router left $violations violations (see $::check_dir/tracks_drc.rpt)"
  }
  if {[llength $bad] > 0} {
    finding tracks MISS "[llength $bad] of [llength $tracks] feedthrough nets not straight on their track: [join [lrange $bad 0 4] {, }]"
  }
  if {$violations == 0 && [llength $bad] == 0} {
    finding tracks ok "[llength $tracks] feedthrough nets routed straight across the block on the reserved\
      $::rule_reserved_layer tracks, router held to $::rule_reserved_layer, 0 violations"
  }
}

# ----- sub-sessions ---------------------------------------------------------
proc session {name environment} {
  set log $::check_dir/$name.log
  set command [list env {*}$environment CHECK_PART=[lindex [split $name _] 0] {*}$::env(CHECK_RUN) \
                 [info script]]
  set start [clock milliseconds]
  set status [catch {exec {*}$command > $log 2>@1} message]
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  puts [format "views: run       %-4s %s in %.0f s" [expr {$status ? "MISS" : "ok"}] $name $seconds]
  if {$status} {
    incr ::misses
    set channel [open $log]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    foreach line [lrange $lines end-4 end] {
      puts "views:             $line"
    }
  }
  return [expr {!$status}]
}

# ----- parts run in their own sessions --------------------------------------
switch $part {
  timing {
    time_ports $::env(CHECK_CORNER) $::env(CHECK_SIDE)
    exit 0
  }
  constraints {
    read_constraints $::env(CHECK_MODE)
    exit 0
  }
  tracks {
    route_tracks
    exit 0
  }
  all {}
  default {
    puts "views: setup     MISS no part $part"
    exit 2
  }
}

# ----- inputs ---------------------------------------------------------------
if {![info exists ::env(CHECK_RUN)] || ![info exists ::env(CHECK_DEF)]} {
  finding setup MISS "CHECK_RUN and CHECK_DEF must be set"
  puts "views: FAIL"
  exit 2
}
file mkdir $check_dir
set needed [list $design_top.lef $design_top.gds $design_top.v]
foreach corner $corners {
  lappend needed ${design_top}_$corner.lib ${design_top}_$corner.spef
}
foreach mode $modes {
  lappend needed ${design_top}_$mode.sdc
}
set missing 0
foreach name $needed {
  if {![file exists $views/$name]} {
    finding read MISS "$views/$name is missing"
    incr missing
  }
}
if {![file exists $::env(CHECK_DEF)]} {
  finding read MISS "$::env(CHECK_DEF) is missing"
  incr missing
}
if {$missing} {
  puts "views: FAIL ($misses misses)"
  exit 1
}
set parts [expr {[info exists ::env(CHECK_PARTS)] ? $::env(CHECK_PARTS) : "geometry tracks timing constraints"}]

# The Liberty's own name must say which corner it models
foreach corner $corners {
  set channel [open $views/${design_top}_$corner.lib]
  set head [read $channel 4000]
  close $channel
  if {![regexp {library\s*\(\s*"?(\S+?)"?\s*\)} $head -> library]} {
    finding liberty MISS "${design_top}_$corner.lib names no library"
  } elseif {$library ne "${design_top}_$corner"} {
    finding liberty MISS "${design_top}_$corner.lib holds library $library"
  }
}

# ----- geometry of the abstract ---------------------------------------------
if {"geometry" in $parts} {
  set keepout_west  [expr {$keepout_center_x - $keepout_size / 2}]
  set keepout_south [expr {$keepout_center_y - $keepout_size / 2}]
  set track_count [expr {int(($die_width - $rule_reserved_offset_um - $rule_reserved_width_um / 2) \
                             / ($rule_reserved_pitch_um * $rule_reserved_every)) + 1}]
  set spacing [exec awk "/^LAYER $rule_reserved_layer\$/{inside=1} inside && /^ *SPACING /{print \$2; exit}" $tech_lef]
  set start [clock milliseconds]
  set status [catch {exec $::env(CHECK_PYTHON) scripts/check_views.py \
    --lef $views/$design_top.lef --gds $views/$design_top.gds --def $::env(CHECK_DEF) \
    --netlist $views/$design_top.v --floorplan $::env(BLOCK_DIR)/floorplan.tcl \
    --macro-lef [lindex $macro_lefs 0] --macro $macro_master --top $design_top \
    --reserved $rule_reserved_layer $rule_reserved_offset_um $rule_reserved_pitch_um $rule_reserved_every \
      $track_count $rule_reserved_width_um \
    --spacing $spacing \
    --keepout $keepout_west $keepout_south [expr {$keepout_west + $keepout_size}] \
      [expr {$keepout_south + $keepout_size}] 2>@1} output]
  # The geometry script exits with 1 on findings and with 2 when it could not read
  set code [expr {$status && [lindex $::errorCode 0] eq "CHILDSTATUS" ? [lindex $::errorCode 2] : $status * 2}]
  foreach line [split $output \n] {
    if {[string match "views: geometry *" $line]} { continue }
    if {[string match "views:*" $line]} {
      puts $line
      if {[string match "views: * MISS *" $line]} { incr misses }
    } elseif {$line ne "" && $line ne "child process exited abnormally" && $status} {
      puts "views: geometry  MISS $line"
      incr misses
    }
  }
  if {$status && [regexp -all -line {^views: .* MISS } $output] == 0} {
    finding geometry MISS "the geometry script stopped without a finding"
  }
  puts [format "views: run       %-4s geometry in %.0f s" [expr {$code > 1 ? "MISS" : "ok"}] \
          [expr {([clock milliseconds] - $start) / 1000.0}]]
  if {$code > 1} { incr misses }
}

# ----- reserved tracks ------------------------------------------------------
if {"tracks" in $parts} {
  file delete $check_dir/tracks.def $check_dir/tracks.txt $check_dir/tracks_drc.rpt
  if {[session tracks {}]} {
    judge_tracks
  }
}

# ----- timing models against the flat block ---------------------------------
if {"timing" in $parts} {
  set ports [block_ports $views/$design_top.v]
  if {[llength $ports] == 0} {
    finding timing MISS "no port declarations read from $views/$design_top.v"
  }
  set parent "module ${design_top}_parent ("
  append parent [join [lmap port $ports {lindex $port 2}] ", "] ");\n"
  foreach port $ports {
    lassign $port direction range name
    append parent "  $direction $range $name;\n"
  }
  append parent "  $design_top u_block ("
  append parent [join [lmap port $ports {set name [lindex $port 2]; string cat ".$name" "($name)"}] ", "]
  append parent ");\nendmodule\n"
  write_file $check_dir/parent.v $parent

  set inputs [lmap port $ports {
    if {[lindex $port 0] ne "input" || [lindex $port 2] eq "clk"} { continue }
    lindex $port 2
  }]
  set channel [open $views/${design_top}_func.sdc]
  if {![regexp -line {^create_clock -name clk -period ([\d.]+)} [read $channel] -> clock_period]} {
    finding timing MISS "${design_top}_func.sdc creates no clk"
    set clock_period 0
  }
  close $channel
  write_file $check_dir/boundary.sdc [join [list \
    "create_clock -name clk -period $clock_period \[get_ports clk\]" \
    "set_propagated_clock \[get_clocks clk\]" \
    "set_case_analysis 0 \[get_ports {scan_mode scan_en}\]" \
    "set_input_transition $input_slew \[all_inputs\]" \
    "set_load $output_load \[all_outputs\]" \
    "set_input_delay 0 -clock clk \[get_ports {$inputs}\]" \
    "set_output_delay 0 -clock clk \[all_outputs\]"] \n]\n

  # The block's own derates on both sides. The model's setup and hold arcs
  # hold them already, while its clock-to-output arcs take them from the
  # parent; the derates of the macro inside apply to the flat side only.
  set channel [open $views/${design_top}_func.sdc]
  set derates [regexp -all -inline -line {^set_timing_derate .*$} [read $channel]]
  close $channel
  if {[llength $derates] == 0} {
    finding timing MISS "${design_top}_func.sdc sets no derate"
  }
  write_file $check_dir/derates_flat.sdc [join $derates \n]\n
  write_file $check_dir/derates_model.sdc [join [lsearch -all -inline -not $derates {*\[*}] \n]\n

  foreach corner $corners {
    foreach side {flat model} {
      file delete $check_dir/timing_${side}_$corner.txt
      session timing_${side}_$corner [list CHECK_CORNER=$corner CHECK_SIDE=$side]
    }
  }

  # Setup and hold slack at each port, model minus flat. With zero port
  # delays an input's setup time is the period less its setup slack and its
  # hold time the negative hold slack; an output's clock-to-output times are
  # the period less its setup slack (late) and its hold slack (early).
  puts [format "views: timing    info tolerance %.0f ps on every port's setup and hold slack, model against flat" \
          $tolerance_ps]
  set table [open $check_dir/timing_table.txt w]
  puts $table [format "%-8s %-11s %5s  %-16s %8s %8s  %-16s %8s %8s  %8s" corner group ports \
                 late flat model early flat model "max diff"]
  foreach corner $corners {
    set results {}
    foreach side {flat model} {
      set path $check_dir/timing_${side}_$corner.txt
      if {![file exists $path]} {
        finding timing MISS "$corner $side gave no figures"
        continue
      }
      set channel [open $path]
      foreach line [split [string trim [read $channel]] \n] {
        lassign $line group name direction setup hold
        dict set results $side $name [list $group $direction $setup $hold]
      }
      close $channel
    }
    if {![dict exists $results flat] || ![dict exists $results model]} { continue }
    set worst {}
    set counts {}
    foreach name [dict keys [dict get $results flat]] {
      lassign [dict get $results flat $name] group direction setup_flat hold_flat
      dict incr counts $group
      if {![dict exists $results model $name]} {
        finding timing MISS "$corner $name is no port of the model"
        continue
      }
      lassign [dict get $results model $name] - - setup_model hold_model
      foreach kind {setup hold} flat [list $setup_flat $hold_flat] model [list $setup_model $hold_model] {
        if {$flat eq "none" && $model eq "none"} { continue }
        if {$flat eq "none" || $model eq "none"} {
          finding timing MISS "$corner $name $kind: flat $flat, model $model"
          continue
        }
        set difference [expr {$model - $flat}]
        if {abs($difference) > $tolerance_ps} {
          finding timing MISS [format "%s %s %s slack: flat %.1f ps, model %.1f ps (%+.1f)" \
                                 $corner $name $kind $flat $model $difference]
        }
        if {$direction eq "input"} {
          set figure_flat  [expr {$kind eq "setup" ? $clock_period - $flat : -$flat}]
          set figure_model [expr {$kind eq "setup" ? $clock_period - $model : -$model}]
        } else {
          set figure_flat  [expr {$kind eq "setup" ? $clock_period - $flat : $flat}]
          set figure_model [expr {$kind eq "setup" ? $clock_period - $model : $model}]
        }
        dict lappend worst $group,$kind,flat $figure_flat
        dict lappend worst $group,$kind,model $figure_model
        dict lappend worst $group,diff [expr {abs($difference)}]
      }
    }
    if {[dict exists $counts other]} {
      finding timing MISS "$corner [dict get $counts other] ports belong to no port group"
    }
    foreach {group patterns} $port_groups {
      if {![dict exists $counts $group]} {
        finding timing MISS "$corner no port of group $group found"
        continue
      }
      set output [expr {$group in {lane_rsp lane_ready xoff axi_out scan_out}}]
      set row [list $corner $group [dict get $counts $group]]
      foreach kind {setup hold} {
        lappend row [expr {$output ? ($kind eq "setup" ? "clock-to-out max" : "clock-to-out min") \
                                   : ($kind eq "setup" ? "setup time" : "hold time")}]
        if {![dict exists $worst $group,$kind,flat]} {
          lappend row - -
          continue
        }
        # Worst over the group: largest setup and hold time and clock-to-output,
        # smallest early clock-to-output
        set pick [expr {$output && $kind eq "hold" ? "min" : "max"}]
        lappend row [format %.1f [tcl::mathfunc::$pick {*}[dict get $worst $group,$kind,flat]]] \
          [format %.1f [tcl::mathfunc::$pick {*}[dict get $worst $group,$kind,model]]]
      }
      lappend row [expr {[dict exists $worst $group,diff] ? [format %.1f [tcl::mathfunc::max {*}[dict get $worst $group,diff]]] : "-"}]
      puts $table [format "%-8s %-11s %5s  %-16s %8s %8s  %-16s %8s %8s  %8s" {*}$row]
      puts [format "views: timing    info %-8s %-11s %3s ports  %-16s flat %7s model %7s  %-16s flat %7s model %7s  max diff %s ps" {*}$row]
    }
  }
  close $table
}

# ----- constraints ----------------------------------------------------------
if {"constraints" in $parts} {
  foreach mode $modes {
    set read [session constraints_$mode [list CHECK_MODE=$mode]]
    set channel [open $check_dir/constraints_$mode.log]
    set warnings [regexp -all -inline -line {^.*(?:WARNING|Warning|ERROR|Error).*$} [read $channel]]
    close $channel
    if {$read && [llength $warnings] == 0} {
      finding sdc ok "${design_top}_$mode.sdc read against $design_top.v with no warning"
    }
    foreach line [lrange $warnings 0 9] {
      finding sdc MISS "$mode: [string trim $line]"
    }
  }
}

puts "views: [expr {$misses == 0 ? "PASS" : "FAIL"}] ($misses misses)"
exit [expr {$misses == 0 ? 0 : 1}]
