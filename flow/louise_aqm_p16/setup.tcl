# ---------------------------------------------------------------------------
# setup.tcl : louise_aqm_p16 kit, libraries and cell choices
# ---------------------------------------------------------------------------

set design_top   louise_aqm
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

# ----- threshold voltages ---------------------------------------------------
# The first flavour gives flops, clock buffers, taps and fill
set vt_flavours {LVT RVT SLVT}
set vt_tags     {L R SL}
set primary_tag [lindex $vt_tags 0]
set slvt_share_max 0.32

# ----- technology and cells -------------------------------------------------
set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_master fakeregfile_128x64
set macro_lefs   [list $platform_dir/lef/$macro_master.lef]

# ----- slow corner ----------------------------------------------------------
set slow_libs {}
foreach vt $vt_flavours {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend slow_libs $lib_dir/$macro_master.lib

# ----- fast and typical corners ---------------------------------------------
# The macro has a single view, which every corner reads with its own derate
foreach {corner_list code} {fast_libs FF typical_libs TT} {
  set $corner_list {}
  foreach vt $vt_flavours {
    lappend $corner_list \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
  }
  lappend $corner_list $lib_dir/$macro_master.lib
}

# ----- cell choices ---------------------------------------------------------
# DFFHQx4 and DFFLQx4 have no scan twin; scan flops and clock gates are only
# placed by the flow or the RTL, never by repair.
set dont_use_cells {DFFHQx4_* DFFLQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
foreach tag [lrange $vt_tags 1 end] {
  lappend dont_use_cells DFF*_ASAP7_75t_$tag DHL*_ASAP7_75t_$tag DLL*_ASAP7_75t_$tag
}

set site_name      asap7sc7p5t
set tap_master     TAPCELL_ASAP7_75t_$primary_tag
set tie_hi         [list TIEHIx1_ASAP7_75t_$primary_tag H]
set tie_lo         [list TIELOx1_ASAP7_75t_$primary_tag L]
set filler_masters [list FILLERxp5_ASAP7_75t_$primary_tag FILLER_ASAP7_75t_$primary_tag]

# ----- routing layers -------------------------------------------------------
set signal_layers  {M1 M7}
set min_route      M2
set max_route      M7
set supply_layers  {M8 M9}

# ----- names ----------------------------------------------------------------
# The flat netlist joins hierarchy levels with a dot (u_lane_a.u_qs_even.u_macro)
set hier_separator .

# ----- supply nets ----------------------------------------------------------
set power_net  VDD
set ground_net VSS
