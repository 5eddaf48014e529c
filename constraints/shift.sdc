# ======== shift.sdc: louise_aqm scan-shift timing (ps, fF) ========

set_cmd_units -time ps -capacitance fF

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]

# The AXI clock gate is held open, so clk reaches the AXI flops through it and
# aclk is not created. OpenSTA passes the rising edge of a held-open ICG only
# if its conditional fall arc is made unconditional in the Liberty view.

set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The queue-state SRAM has a typical view only, so it gets twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift: scan_mode opens every clock gate and scan_en selects the scan inputs
# of all flops.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Boundary
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load         10                                 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# -----------------------------------------------------------------------------
# Ports (clk)
# -----------------------------------------------------------------------------

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set_input_delay  {*}$outside -max 4000 $inputs
set_input_delay  {*}$outside -min    0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min    0 $outputs

# -----------------------------------------------------------------------------
# Reset
# -----------------------------------------------------------------------------

# Scan mode bypasses the synchronizer, so rst_n drives the core reset directly
# and keeps the port budget above on those paths.
set reset        [get_ports rst_n]
set synchronizer [get_pins {u_shared.u_rst_sync.stage_q\[0\]$_DFF_P_/D}]

# At the synchronizer's first stage rst_n is bounded as in functional mode, by
# one shift period from the outside clock edge, instead of a setup check. That
# flop loads its scan input in shift, so rst_n at its D pin is never captured.
set_max_delay    10000 -ignore_clock_latency -from $reset -to $synchronizer
# Its hold check there is dropped for the same reason.
set_false_path   -hold                       -from $reset -to $synchronizer
