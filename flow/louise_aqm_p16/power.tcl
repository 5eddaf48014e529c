# ---------------------------------------------------------------------------
# power.tcl : louise_aqm_p16 supply grid
# ---------------------------------------------------------------------------

# ----- rails and lower straps -----------------------------------------------
set rail_width  0.018
set rail_pitch  0.54
set m5_strap    {width 0.12  spacing 0.072 pitch 2.7 offset 1.848}
# The offset centres the 63 M5 pairs on the 171.288 um width, 1.79 um from
# each edge, so that no pair ends beside the pins of the east edge.
set m6_strap    {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# ----- M7 straps ------------------------------------------------------------
# Each strap is one track wide, since a wider M7 wire needs 0.072 um beside
# it and would reach a reserved track. The period counts groups of four
# tracks (1.024 um).
set m7_strap_width   0.032
set m7_strap_period  4

# ----- mesh -----------------------------------------------------------------
set m8_strap    {width 1.6 spacing 2.4 pitch 8.0 offset 2.0}
set m9_strap    {width 1.6 spacing 2.4 pitch 8.0 offset 2.0}

# ----- via cut pitches ------------------------------------------------------
# Default arrays break V6 spacing and the M8 to M9 via rules
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# ----- macros ---------------------------------------------------------------
set macro_grid_halo  {1.0 0.5 1.0 0.5}
set macro_m5_strap   {width 0.12 spacing 0.6 pitch 2.4 offset 0.6}

# ----- resistance of the mesh (ohm per square, from the extraction rules) ---
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# ----- drop estimate --------------------------------------------------------
set ir_input_activity 0.1
set ir_supply_volts   0.63
