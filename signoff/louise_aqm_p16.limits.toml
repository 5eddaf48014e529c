# Louise-AQM 16-profile derivative limits, from the specification (one flat level)
# Release 2.0's function and 1,000 MHz clock with 16 profiles in the shared
# profile table. Port budgets, clock, power-grid and rule targets are release
# 2.0's. The outline is the one that 52% utilization and 1.3:1 give at the
# derivative's RTL freeze.
kind = "block"
kit = "asap7"
cells = 100000                       # ceiling: twice the planned 50,000 standard cells as placed at 16 profiles

[limits]
ir_drop_pct = 2                      # static drop on each rail, macros at 4.7 mW each

[power]
macro_mw.fakeregfile_128x64 = 4.7    # planning power of each queue-state SRAM, 4 mW at 850 MHz scaled to 1 GHz

[routing]
top_layer = "M7"                     # signals on M1 to M7
top_supply_layer = "M9"              # M8 and M9 carry power

# Clocks. The first entry that matches binds, so every entry names its mode.
[[timing.clock]]
name = "clk"                         # core clock, 1,000 MHz
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.028]      # hold, setup

[[timing.clock]]
name = "aclk"                        # AXI clock, core clock divided by two inside the block
modes = ["func"]
period_ns = 2.000
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"                           # scan shift, 100 MHz
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets, functional mode: 850 MHz budgets times 1,000 / 1,176.
[[timing.port]]
name = "a_req_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "b_req_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "a_deq_*"
modes = ["func"]
input_ns = [0.0, 0.502]

[[timing.port]]
name = "b_deq_*"
modes = ["func"]
input_ns = [0.0, 0.502]

[[timing.port]]
name = "a_rsp_*"
modes = ["func"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "b_rsp_*"
modes = ["func"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "pfc_xoff*"
modes = ["func"]
output_ns = [0.0, 0.544]

[[timing.port]]
name = "s_axi_*"                     # 850 ps of 2,352 ps at 425 MHz, scaled to 2,000 ps
modes = ["func"]
input_ns = [0.0, 0.723]
output_ns = [0.0, 0.723]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.502]
output_ns = [0.0, 0.425]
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
figure = "die_area_um2"               # 171.288 x 131.76 um: 52% utilization at RTL freeze, 1.3:1
max = 22569
