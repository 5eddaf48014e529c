# ======== func.sdc: louise_aqm functional-mode timing (ps, fF) ========

set_cmd_units -time ps -capacitance fF

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]

# aclk is the output of the AXI clock gate, which s_axi_aclken opens for every
# second clk pulse, so it keeps clk's high phase: rise on clk edge 1, fall on
# edge 2, next rise on edge 5. The gate is named as in the flat netlist, with
# the levels joined by dots.
create_generated_clock -name aclk -source [get_ports clk] -master_clock clk \
    -edges {1 2 5} [get_pins u_shared.u_aclk_gate.u_icg/GCLK]

set_clock_uncertainty -setup 28 [get_clocks {clk aclk}]
set_clock_uncertainty -hold   8 [get_clocks {clk aclk}]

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

# Scan is off in functional mode, so scan muxes and the gate's test enable stay
# on the functional path.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Boundary
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load         10                                 [all_outputs]

source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk]
set outside_axi [at_mean_arrival aclk]

# -----------------------------------------------------------------------------
# Lane A and lane B (clk)
# -----------------------------------------------------------------------------

set lane_req   [get_ports {a_req_* b_req_*}]
set lane_deq   [get_ports {a_deq_* b_deq_*}]
set lane_rsp   [get_ports {a_rsp_* b_rsp_*}]
set lane_ready [get_ports {a_ready b_ready}]

set_input_delay  {*}$outside -max 400 $lane_req
set_input_delay  {*}$outside -min   0 $lane_req
set_input_delay  {*}$outside -max 502 $lane_deq
set_input_delay  {*}$outside -min   0 $lane_deq
set_output_delay {*}$outside -max 425 $lane_rsp
set_output_delay {*}$outside -min   0 $lane_rsp
set_output_delay {*}$outside -max 425 $lane_ready
set_output_delay {*}$outside -min   0 $lane_ready

# -----------------------------------------------------------------------------
# Flow control (clk)
# -----------------------------------------------------------------------------

set xoff [get_ports pfc_xoff*]

set_output_delay {*}$outside -max 544 $xoff
set_output_delay {*}$outside -min   0 $xoff

# -----------------------------------------------------------------------------
# AXI4-Lite slave (aclk, enable on clk)
# -----------------------------------------------------------------------------

# s_axi_aclken feeds the clock gate and is timed on clk. The specification's
# limits give it the budget of every s_axi_ port.
set axi_enable  [get_ports s_axi_aclken]
set axi_inputs  [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr* s_axi_wvalid
                            s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid
                            s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp*
                            s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]

set_input_delay  {*}$outside     -max 723 $axi_enable
set_input_delay  {*}$outside     -min   0 $axi_enable
set_input_delay  {*}$outside_axi -max 723 $axi_inputs
set_input_delay  {*}$outside_axi -min   0 $axi_inputs
# Every AXI output is driven from aclk registers alone, the ready gate
# included, so each output path is checked over one aclk period.
set_output_delay {*}$outside_axi -max 723 $axi_outputs
set_output_delay {*}$outside_axi -min   0 $axi_outputs

# -----------------------------------------------------------------------------
# Scan ports (clk)
# -----------------------------------------------------------------------------

# The scan inputs and outputs keep ordinary budgets, so stitched chains stay
# timed in functional mode as well.
set scan_inputs  [get_ports {scan_mode scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]

set_input_delay  {*}$outside -max 502 $scan_inputs
set_input_delay  {*}$outside -min   0 $scan_inputs
set_output_delay {*}$outside -max 425 $scan_outputs
set_output_delay {*}$outside -min   0 $scan_outputs

# -----------------------------------------------------------------------------
# Reset
# -----------------------------------------------------------------------------

set reset        [get_ports rst_n]
set synchronizer [get_pins {u_shared.u_rst_sync.stage_q\[0\]$_DFF_P_/D}]

set_input_delay  {*}$outside -max 502 $reset
set_input_delay  {*}$outside -min   0 $reset

# rst_n is asynchronous and is sampled like data by the first stage of the
# two-stage synchronizer, its only path in this mode. Its setup check there is
# replaced by a bound of one clk period from the outside clock edge, without
# the tree's latency at the synchronizer.
set_max_delay    1000 -ignore_clock_latency -from $reset -to $synchronizer
# The hold check of the asynchronous reset has no meaning at the synchronizer,
# whose second stage resolves a sample taken while rst_n changes.
set_false_path   -hold                      -from $reset -to $synchronizer
