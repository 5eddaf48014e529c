# ---------------------------------------------------------------------------
# clock.tcl : louise_aqm clock tree settings
# ---------------------------------------------------------------------------

# ----- tree cells -----------------------------------------------------------
# Clock buffers come from the first flavour (LVT)
set clock_buffers   [list BUFx4_ASAP7_75t_$primary_tag BUFx8_ASAP7_75t_$primary_tag \
                       BUFx12_ASAP7_75t_$primary_tag]
set clock_root      BUFx12_ASAP7_75t_$primary_tag

# ----- wire estimate --------------------------------------------------------
# The platform prices clock wire at 51 ohm/um; the tree routes on M6 and M7
set clock_wire_layer M6
