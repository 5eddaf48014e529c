# ---------------------------------------------------------------------------
# tools.mk : tool commands for the top-level Makefile
# ---------------------------------------------------------------------------

THREADS       := 4
ROUTE_THREADS ?= 4

# ----- synthesis: gatesyn ---------------------------------------------------
SYNTH     := gatesyn
SYNTH_RUN  = $(SYNTH) tools/synth.tcl

# ----- place and route: laypnr ----------------------------------------------
PNR       := laypnr
PNR_RUN       = $(PNR) -threads $(THREADS) -exit
PNR_ROUTE_RUN = $(PNR) -threads $(ROUTE_THREADS) -exit

# Routing settings that use the router's own commands
PNR_HOOKS     = tools/pnr_hooks.tcl
export PNR_HOOKS

# ----- simulation and equivalence -------------------------------------------
SIM       := poppy
SIM_RUN    = $(SIM) sim -nospecify --threads $(THREADS) --seed 1
LEC       := eqcheck
EQUIV_RUN  = THREADS=$(THREADS) EQUIV_WALL_S=900 tools/equiv.sh

# ----- log checks -----------------------------------------------------------
PNR_LOG_CHECK = tools/pnr_log_check.sh

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) -version; $(SIM) --version; $(LEC) --version

# ----- four-state reset check -----------------------------------------------
XCHECK_RUN = tools/xcheck.sh
