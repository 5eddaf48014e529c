# ---------------------------------------------------------------------------
# place.tcl : louise_aqm_p16 placement settings
# ---------------------------------------------------------------------------

set place_density      0.62
set max_displacement   {20 5}
set repair_max_wire_um 60
set timing_paths       20
