# ---------------------------------------------------------------------------
# scan.tcl : louise_aqm_p16 scan settings
# ---------------------------------------------------------------------------

set scan_enable_port   scan_en
set scan_in_pattern    scan_in\[%d\]
set scan_out_pattern   scan_out\[%d\]
set scan_chain_count   8
set scan_balance_max   0.02
set scan_swap_pattern  {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$}
set scan_master_format SDFHx%s_ASAP7_75t_%s
set scan_cell_pattern  {^SDFHx[1-4]_ASAP7_75t_}
set scan_sync_scope    u_rst_sync
