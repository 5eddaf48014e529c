# Louise-AQM limits, from the specification (one flat level)
kind = "block"
kit = "asap7"
cells = 100000                       # ceiling: twice the planned 50,000 standard cells as placed

[limits]
ir_drop_pct = 2                      # static drop on each rail, macros at 4 mW each

[power]
macro_mw.fakeregfile_128x64 = 4.0    # planning power of each queue-state SRAM

[routing]
top_layer = "M7"                     # signals on M1 to M7
top_supply_layer = "M9"              # M8 and M9 carry power

# Clocks. The first entry that matches binds, so every entry names its mode.
[[timing.clock]]
name = "clk"                         # core clock, 850 MHz
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.028]      # hold, setup

[[timing.clock]]
name = "aclk"                        # AXI clock, core clock divided by two inside the block
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"                           # scan shift, 100 MHz
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets, functional mode.
[[timing.port]]
name = "a_req_*"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "b_req_*"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "a_deq_*"
modes = ["func"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = "b_deq_*"
modes = ["func"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = "a_rsp_*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "b_rsp_*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "pfc_xoff*"
modes = ["func"]
output_ns = [0.0, 0.640]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_decisions_per_cycle"  # both lanes, sustained, from the bench's workload run
min = 2.0

[[goal]]
figure = "bench_max_latency_cycles"   # request to decision
max = 8

[[goal]]
figure = "die_area_um2"               # the block's slot in the chip floorplan: 168.48 x 129.6 um
max = 21836
