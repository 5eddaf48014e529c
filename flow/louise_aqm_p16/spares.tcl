# ---------------------------------------------------------------------------
# spares.tcl : louise_aqm_p16 spare-cell clusters
# ---------------------------------------------------------------------------

# ----- cluster contents -----------------------------------------------------
# Kind and count in each cluster. The library has no 2-to-1 multiplexer, so
# AOI22 with an inverter stands in for one.
set spare_tag   R
set spare_kinds [list \
  INVx2_ASAP7_75t_$spare_tag   1  INVx4_ASAP7_75t_$spare_tag   1 \
  BUFx2_ASAP7_75t_$spare_tag   1  BUFx4_ASAP7_75t_$spare_tag   1 \
  NAND2x1_ASAP7_75t_$spare_tag 2  NOR2x1_ASAP7_75t_$spare_tag  2 \
  AND2x2_ASAP7_75t_$spare_tag  2  OR2x2_ASAP7_75t_$spare_tag   1 \
  AOI21x1_ASAP7_75t_$spare_tag 1  OAI21x1_ASAP7_75t_$spare_tag 1 \
  AOI22x1_ASAP7_75t_$spare_tag 1  XOR2x1_ASAP7_75t_$spare_tag  1 \
  XNOR2x1_ASAP7_75t_$spare_tag 1  HB1xp67_ASAP7_75t_$spare_tag 1 \
  SDFHx1_ASAP7_75t_$primary_tag 2]

# ----- connections ----------------------------------------------------------
set spare_clock_port clk

# ----- cluster grid ---------------------------------------------------------
# A 7 x 6 grid over the die, less the points that fall on a macro or the
# keep-out. The grid and the worst flop distance are derived in the
# specification's section on spare cells.
set spare_columns      7
set spare_rows         6
set spare_clearance    2.0
set spare_row_cells    5
set spare_reach_max_um 32.0
