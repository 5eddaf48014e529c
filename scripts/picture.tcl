# ---------------------------------------------------------------------------
# picture.tcl : layout and placement-density pictures from a DEF
# ---------------------------------------------------------------------------
# Environment: PICTURE_DEF, PICTURE_OUT (file stem), FLOW_HOME

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)

set stem $::env(PICTURE_OUT)

# ----- layout ---------------------------------------------------------------
# The supply mesh covers everything at this scale, so it is left out
save_image -resolution 0.4 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $stem.png

# ----- placement density ----------------------------------------------------
gui::set_heatmap Placement rebuild
save_image -resolution 0.4 \
  -display_option {{Heat Maps/Placement Density} true} \
  $stem-density.png
