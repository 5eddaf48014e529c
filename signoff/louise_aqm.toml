# =============================================================================
# louise_aqm.toml  Sign-off configuration of the flat block
# =============================================================================

include = "signoff/louise_aqm.limits.toml"
design  = "design.json"

# -----------------------------------------------------------------------------
# Files from the flow
# -----------------------------------------------------------------------------
[files]
synth = "build/louise_aqm/synth/louise_aqm.v"
def   = "build/louise_aqm/final/louise_aqm.def"
gds   = "build/louise_aqm/final/louise_aqm.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# The workload run's measured window, with a request and a dequeue update on
# both lanes in every cycle
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# -----------------------------------------------------------------------------
# Scan and crossings
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after placement"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous core reset into the two-flop synchronizer"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY and SLVERR, whose low bit is 0"

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word, so the two low address bits are ignored"
