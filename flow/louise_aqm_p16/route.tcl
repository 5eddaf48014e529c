# ---------------------------------------------------------------------------
# route.tcl : louise_aqm_p16 routing and finishing settings
# ---------------------------------------------------------------------------

# ----- global route ---------------------------------------------------------
# The platform's share of capacity kept back on every signal layer
set layer_adjustment      0.25
set congestion_iterations 100

# ----- detailed route -------------------------------------------------------
# The time limit ends a run that does not converge; the stage then fails on
# the violations left.
set droute_end_iter       64
set droute_time_limit     3600
set extraction_rules      $platform_dir/rcx_patterns.rules

# ----- fill -----------------------------------------------------------------
# A gap between cells of one flavour takes filler of that flavour
set fill_masters {}
foreach tag $vt_tags {
  lappend fill_masters FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}

# ----- finished layout ------------------------------------------------------
# Cells, taps and macros over the core; routing closed cleanly at 58 %
set utilization_max 0.65
