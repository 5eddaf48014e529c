# ---------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of louise_aqm
# ---------------------------------------------------------------------------
# argv: top, file list, SDC, output folder

lassign $argv top file_list sdc_file out_dir

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# ----- libraries ------------------------------------------------------------
# LVT comes first, so flops and clock buffers come from it; the SS Liberty of
# the first file also sets the time unit (ps). The macro is read last.
set_thread_count 4
foreach vt {LVT RVT SLVT} {
  foreach family {SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz
                  SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz
                  OA_${vt}_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $family]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

# ----- cells ----------------------------------------------------------------
# Flops with a Q output have no scan twin and stay out, as the layout
# swaps every DFFHQN for an SDFH. Scan flops and clock gates are never
# inferred; the RTL instantiates its own gates.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Flops and latches come from the first flavour only
foreach tag {R SL} {
  set_dont_use [list DFF*_ASAP7_75t_$tag DHL*_ASAP7_75t_$tag DLL*_ASAP7_75t_$tag]
}

# ----- design ---------------------------------------------------------------
set files {}
set channel [open $file_list]
foreach line [split [read $channel] \n] {
  if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $channel
read_slang -top $top {*}$files

set_keep_hierarchy aqm_lane aqm_shared
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The constraints name flat paths (u_shared.u_aclk_gate.u_icg), but inside
# synthesis a kept module is entered with a slash; a copy is read with that
# spelling. They also source the sign-off helper for port budgets.
set kept_instances {u_lane_a u_lane_b u_shared}
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel
foreach instance $kept_instances {
  regsub -all "\\m$instance\\." $sdc_text "$instance/" sdc_text
}
set synth_sdc $out_dir/synth.sdc
set channel [open $synth_sdc w]
puts -nonewline $channel $sdc_text
close $channel
read_sdc -read_dir /opt/signoff $synth_sdc

# ----- build ----------------------------------------------------------------
# The inner stages guide the equivalence check and leave the netlist as it is.
# High effort keeps the smaller of two builds, 2.4% less area at this clock.
synthesize -effort high -stages $out_dir/stages

write_netlist -flat -paths $out_dir/louise_aqm.v
report_results             > $out_dir/results.rpt
stat                       > $out_dir/cell_usage.rpt
report_design_area         > $out_dir/area.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
report_wns                 > $out_dir/wns.rpt
