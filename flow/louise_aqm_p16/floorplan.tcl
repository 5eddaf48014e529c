# ---------------------------------------------------------------------------
# floorplan.tcl : louise_aqm_p16 outline, keep-out, macros, pins and regions
# ---------------------------------------------------------------------------

# ----- outline --------------------------------------------------------------
# From the derivative's synthesis at 1,000 ps: 9,505.5 um2 of cells (60,592
# cells) and eight macros of 280.9 um2 (2,247.2 um2). At 52% the core takes
# (9,505.5 + 2,247.2) / 0.52 = 22,601 um2, so W = sqrt(1.3 x 22,601) = 171.4 um
# and H = W / 1.3 = 131.9 um. As in release 2.0, H is set on a 2.16 um step so
# that rows and the macros' M4 pin tracks line up at the north edge, and
# W = 1.3 H falls on the 0.054 um site: 131.76 x 171.288 um gives 52.1%, the
# nearer of the two steps (129.6 x 168.48 um gives 53.8%).
set die_width          171.288
set die_height         131.76
set target_utilization 0.52
set utilization_margin 0.03

# ----- process-monitor keep-out ---------------------------------------------
set keepout_size     12.0
set keepout_center_x [expr {$die_width / 3.0}]
set keepout_center_y [expr {$die_height / 2.0}]
set keepout_layers   {M1 M2 M3}

# ----- macros ---------------------------------------------------------------
# Lane A sits west (mirrored, pins east), lane B east (pins west). Sorted by
# instance name, the first two of a lane take the north corner, outer first.
set macro_lanes     {u_lane_a u_lane_b}
set macro_pin_gap   10.0
set macro_row_halo  {1.08 0.54}
set tap_distance    25

# ----- pins -----------------------------------------------------------------
set pin_band_height   24.0
set pin_clock_width   6.0
set pin_groups {
  west  {a_req_* a_deq_* a_rsp_* a_ready}
  east  {b_req_* b_deq_* b_rsp_* b_ready}
  north {pfc_xoff* s_axi_*}
  south_middle {clk rst_n}
  south {scan_*}
}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5}
set pin_strap_margin      0.1

# ----- regions --------------------------------------------------------------
# West to east; every cell outside the lanes goes to u_shared
set region_units {u_lane_a u_shared u_lane_b}
