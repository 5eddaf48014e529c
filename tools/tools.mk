# ---------------------------------------------------------------------------
# tools.mk : tool commands for the top-level Makefile
# ---------------------------------------------------------------------------

THREADS   := 4

# ----- synthesis: gatesyn ---------------------------------------------------
SYNTH     := gatesyn
SYNTH_RUN  = $(SYNTH) tools/synth.tcl

# ----- place and route: laypnr ----------------------------------------------
PNR       := laypnr
PNR_RUN    = $(PNR) -threads $(THREADS) -exit

# ----- simulation and equivalence -------------------------------------------
SIM       := poppy
LEC       := eqcheck

# ----- log checks -----------------------------------------------------------
PNR_LOG_CHECK = tools/pnr_log_check.sh

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) -version; $(SIM) --version; $(LEC) --version
