# =============================================================================
# louise_aqm_1ghz.toml  Sign-off configuration of the flat block, 1 GHz grade
# =============================================================================
# Release 2.0: the function of release 1.2.1 laid out for a 1,000 MHz core
# clock. The 850 MHz grade's limits stay beside it, read by no run of this
# release.

include = "signoff/louise_aqm_1ghz.limits.toml"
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
workload = "test=workload,period_ns=1.0"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# -----------------------------------------------------------------------------
# Directed bench
# -----------------------------------------------------------------------------
# Stimulus that the locked bench cannot take: borrows through every counter
# engine, the headroom limit of every group, byte strobes of every
# configuration word, the profile table after resets of both parities and its
# gates in capture mode. The mutant and coverage checks count it, a release
# does not.
[[extra_bench]]
top      = "louise_aqm_directed_tb"
files    = ["tb/config/louise_aqm_tb_config_p8.sv", "model/fakeregfile_128x64.sv", "model/aqm_model_pkg.sv",
            "tests/louise_aqm_directed_tb.sv"]
plusargs = ["+test=group_borrow", "+test=group_limit", "+test=strobes", "+test=profile_reset",
            "+test=capture_gates"]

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
# Each layout fault replaces the routed layout of the copy by a spoiled one,
# so that the same command passes on the clean copy. The copy holds only the
# built files under needs: -o keeps make from remaking the routed layout, the
# scan reference or the rule tables from stages that are not there. The faults
# run side by side, so each tool run takes one thread.
[[fault]]
name    = "clock_net_on_m3"
build   = "sh tests/cases/plant_layout.sh clock_layers louise_aqm"
command = "make CONFIG=louise_aqm check-rules THREADS=1 -o build/louise_aqm/11_eco.odb -o build/louise_aqm/rules.tcl"
says    = "rules clock_layers at clknet_0_clk M3"
needs   = ["build/louise_aqm/11_eco.odb", "build/louise_aqm/rules.tcl"]
release = true

[[fault]]
name    = "padded_cell_against_neighbour"
build   = "sh tests/cases/plant_layout.sh padding louise_aqm"
command = "make CONFIG=louise_aqm check-rules THREADS=1 -o build/louise_aqm/11_eco.odb -o build/louise_aqm/rules.tcl"
says    = "rules padding at"
needs   = ["build/louise_aqm/11_eco.odb", "build/louise_aqm/rules.tcl"]
release = true

[[fault]]
name    = "signal_on_reserved_track"
build   = "sh tests/cases/plant_layout.sh reserved_track louise_aqm"
command = "make CONFIG=louise_aqm check-rules THREADS=1 -o build/louise_aqm/11_eco.odb -o build/louise_aqm/rules.tcl"
says    = "rules reserved_track at rst_n wire"
needs   = ["build/louise_aqm/11_eco.odb", "build/louise_aqm/rules.tcl"]
release = true

[[fault]]
name    = "scan_neighbours_swapped"
build   = "sh tests/cases/plant_layout.sh scan_chain louise_aqm"
command = "make CONFIG=louise_aqm check-scan THREADS=1 -o build/louise_aqm/11_eco.odb -o build/louise_aqm/07_cts.odb"
says    = "scan FAIL: the shift test did not pass"
needs   = ["build/louise_aqm/11_eco.odb", "build/louise_aqm/11_eco.v", "build/louise_aqm/07_cts.odb",
           "build/louise_aqm/rules.tcl"]
release = true

[[fault]]
name  = "xoff_clear_with_headroom"
patch = "tests/cases/xoff_clear_headroom.patch"
fails = "bench"

# The CONTROL register and the response rule (Louise-AQM Specification,
# sections 1.1 and 5.1)

[[fault]]
name  = "avg_restart_ignored"   # an empty queue restarts its average whatever AVG_RESTART holds
patch = "tests/cases/avg_restart_ignored.patch"
fails = "bench"

[[fault]]
name  = "underflow_without_restart"   # an underflow restarts the average only while AVG_RESTART is 1
patch = "tests/cases/underflow_without_restart.patch"
fails = "bench"

[[fault]]
name  = "avg_restart_late"   # the loop stage reads a copy of AVG_RESTART one edge late
patch = "tests/cases/avg_restart_late.patch"
fails = "bench"

[[fault]]
name  = "control_reset_zero"   # AVG_RESTART resets to 0
patch = "tests/cases/control_reset_zero.patch"
fails = "bench"

[[fault]]
name  = "control_write_ignored"   # a write to CONTROL changes nothing
patch = "tests/cases/control_write_ignored.patch"
fails = "bench"

[[fault]]
name  = "rsp_mark_ungated"   # rsp_mark without rsp_valid
patch = "tests/cases/rsp_mark_ungated.patch"
fails = "bench"

[[fault]]
name  = "rsp_hdrm_ungated"   # rsp_hdrm without rsp_valid
patch = "tests/cases/rsp_hdrm_ungated.patch"
fails = "bench"
