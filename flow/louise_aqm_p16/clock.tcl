# ---------------------------------------------------------------------------
# clock.tcl : louise_aqm_p16 clock tree settings
# ---------------------------------------------------------------------------

# ----- tree cells -----------------------------------------------------------
# SLVT buffers take about 40 ps off the insertion delay of an LVT tree,
# which would otherwise reach the limit at the slow corner with derates.
set clock_tag       [lindex $vt_tags end]
set clock_buffers   [list BUFx4_ASAP7_75t_$clock_tag BUFx8_ASAP7_75t_$clock_tag \
                       BUFx12_ASAP7_75t_$clock_tag]
set clock_root      BUFx12_ASAP7_75t_$clock_tag

# ----- wire estimate --------------------------------------------------------
# The platform prices clock wire at 51 ohm/um, far above the M6 and M7
# trunks (12 ohm/um). M5 (19 ohm/um) allows for the leaves' way down to pins.
set clock_wire_layer M5

# ----- targets (ps) ---------------------------------------------------------
# The bound given to the tree builder keeps a reserve for routing
set clock_max_skew        40
set clock_skew_limit      80
set clock_insertion_limit 350
set aclk_insertion_limit  420

# ----- macro clock pins -----------------------------------------------------
# The macros leave the tree builder's own macro tree. Each then gets a buffer
# of its own beside the leaf buffers nearest to it, since its two clock pins
# load a leaf as much as 50 registers would.
set macro_clock_pins   {rclk wclk}
set macro_clock_buffer BUFx8_ASAP7_75t_$clock_tag
set macro_buffer_gap   1.5

# The macros' inputs need far more hold than a register's, and their paths
# have over 600 ps of setup slack, so each macro is clocked one tree level
# ahead of its nearest leaf.
set macro_clock_lead   1

# ----- ports ----------------------------------------------------------------
set port_buffer BUFx4_ASAP7_75t_$primary_tag

# ----- repair ---------------------------------------------------------------
set hold_margin  5
set setup_margin 0
