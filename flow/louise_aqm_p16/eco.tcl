# ---------------------------------------------------------------------------
# eco.tcl : louise_aqm_p16 settings of the routed repair
# ---------------------------------------------------------------------------

# ----- margins (ps) ---------------------------------------------------------
# Sign-off extracts afresh and times the flat layout one corner at a time;
# these margins cover the difference from the flow's own extraction.
set eco_setup_margin 10
set eco_hold_margin  10

# ----- trigger --------------------------------------------------------------
# A round runs when an end comes within this slack (ps) of its check, or a
# slew, capacitance or fanout limit is broken
set eco_trigger      5
