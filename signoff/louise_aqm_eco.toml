# =============================================================================
# louise_aqm_eco.toml  Sign-off of release 1.2.1, metal-only
# =============================================================================

include = "signoff/louise_aqm.limits.toml"
design  = "build/louise_aqm_eco/src/design.json"

# -----------------------------------------------------------------------------
# Files from the change's tree
# -----------------------------------------------------------------------------
# The sources are release 1.2's with eco/*.patch applied, and the layout is
# release 1.2's routed layout of the same build with the patch lists applied
[files]
synth = "build/louise_aqm_eco/synth/louise_aqm.v"
def   = "build/louise_aqm_eco/final/louise_aqm.def"
gds   = "build/louise_aqm_eco/final/louise_aqm.gds"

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
# Metal-only change
# -----------------------------------------------------------------------------
# Every cell, fill and tap of the base stays of the same master in the same
# place. The held layers are those that the patch did not touch, measured on
# the routed patch by make check-eco.
[frozen]
start  = "build/louise_aqm/11_eco.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "release 1.2.1 changes function on release 1.2's spare cells, in metal and vias only"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 150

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

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------
# Faults of the average restart, CONTROL and the response flags, planted in
# the change's source copy
[[fault]]
name  = "avg_restart_ignored"
patch = "eco/faults/avg_restart_ignored.patch"
fails = "bench"

[[fault]]
name  = "underflow_without_restart"
patch = "eco/faults/underflow_without_restart.patch"
fails = "bench"

[[fault]]
name  = "avg_restart_late"
patch = "eco/faults/avg_restart_late.patch"
fails = "bench"

[[fault]]
name  = "control_reset_zero"
patch = "eco/faults/control_reset_zero.patch"
fails = "bench"

[[fault]]
name  = "control_write_ignored"
patch = "eco/faults/control_write_ignored.patch"
fails = "bench"

[[fault]]
name  = "rsp_mark_ungated"
patch = "eco/faults/rsp_mark_ungated.patch"
fails = "bench"

[[fault]]
name  = "rsp_hdrm_ungated"
patch = "eco/faults/rsp_hdrm_ungated.patch"
fails = "bench"

# The change's own check must see a patch row that the layout lacks
[[fault]]
name    = "patch_row_missing_in_layout"
build   = "sh eco/faults/spoil_patch_list.sh"
command = "make check-eco -o build/louise_aqm_eco/12_metal.odb"
says    = "eco: FAIL"
needs   = ["build/louise_aqm_eco/12_metal.odb", "build/louise_aqm_eco/12_metal.def", "build/louise_aqm/11_eco.def"]
release = true
