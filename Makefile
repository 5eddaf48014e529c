# ---------------------------------------------------------------------------
# Makefile : louise_aqm synthesis and layout
# ---------------------------------------------------------------------------

include tools/tools.mk

DESIGN      := louise_aqm
DESIGN_JSON ?= design.json
SDC         ?= constraints/func.sdc
BUILD       ?= build/$(DESIGN)
BLOCK_DIR   ?= flow/$(DESIGN)
LIB         := flow/lib
PLATFORM    := $(FLOW_HOME)/platforms/asap7
PYTHON      ?= python3

# ----- stub design ----------------------------------------------------------
# STUB=1 runs the flow on a design of the same ports and macros under
# build/flow/stub, with its own constraints and results.
ifeq ($(STUB),1)
DESIGN_JSON := build/flow/stub/design.json
SDC         := build/flow/stub/func.sdc
BUILD       := build/flow/stub_run
endif

RTL_FILES = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
RTL_INCS  = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get("inc", [])))' $(DESIGN_JSON))

export BLOCK_DIR
export BUILD_DIR := $(BUILD)
export SDC_FILE  := $(SDC)
export RULES_TCL := $(BUILD)/rules.tcl
export NETLIST   := $(BUILD)/01_synth.v

COMMON := $(LIB)/common.tcl $(BLOCK_DIR)/setup.tcl $(SDC)

.PHONY: all synth rules floorplan scan power global_place place ci-flow check-floorplan check-rules versions clean FORCE
all: place

synth:        $(BUILD)/01_synth.v
rules:        $(BUILD)/rules.tcl
floorplan:    $(BUILD)/02_floorplan.odb
scan:         $(BUILD)/03_scan.odb
power:        $(BUILD)/04_power.odb
global_place: $(BUILD)/05_global_place.odb
place:        $(BUILD)/06_detail_place.odb

# ----- content keys ---------------------------------------------------------
# A stage runs again only when the hash of its inputs changes: each key file
# is rewritten (and so gets a new date) only when its content differs.
define content_key
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

$(BUILD)/01_synth.key: FORCE
	@test -f $(DESIGN_JSON) || { echo "no $(DESIGN_JSON)"; exit 1; }
	@test -f $(SDC) || { echo "no $(SDC)"; exit 1; }
	$(call content_key,$(DESIGN_JSON) $(RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk)

$(BUILD)/rules.key: FORCE
	$(call content_key,scripts/build_rules.py $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  $(wildcard $(PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(PLATFORM)/openRoad/make_tracks.tcl)

$(BUILD)/02_floorplan.key: FORCE | $(BUILD)/01_synth.v $(BUILD)/rules.tcl
	$(call content_key,$(BUILD)/01_synth.key $(BUILD)/rules.key $(COMMON) \
	  $(LIB)/floorplan.tcl $(BLOCK_DIR)/floorplan.tcl)

$(BUILD)/03_scan.key: FORCE | $(BUILD)/02_floorplan.odb
	$(call content_key,$(BUILD)/02_floorplan.key $(COMMON) $(LIB)/scan_swap.tcl $(BLOCK_DIR)/scan.tcl)

$(BUILD)/04_power.key: FORCE | $(BUILD)/03_scan.odb
	$(call content_key,$(BUILD)/03_scan.key $(COMMON) $(LIB)/power.tcl $(BLOCK_DIR)/power.tcl)

$(BUILD)/05_global_place.key: FORCE | $(BUILD)/04_power.odb
	$(call content_key,$(BUILD)/04_power.key $(COMMON) $(LIB)/global_place.tcl \
	  $(BLOCK_DIR)/scan.tcl $(BLOCK_DIR)/place.tcl)

$(BUILD)/06_detail_place.key: FORCE | $(BUILD)/05_global_place.odb
	$(call content_key,$(BUILD)/05_global_place.key $(COMMON) $(LIB)/detail_place.tcl \
	  $(BLOCK_DIR)/scan.tcl $(BLOCK_DIR)/place.tcl)

# ----- synthesis ------------------------------------------------------------
$(BUILD)/01_synth.v: $(BUILD)/01_synth.key
	@mkdir -p $(BUILD)/synth
	@printf '%s\n' $(abspath $(RTL_FILES)) $(addprefix +incdir+,$(abspath $(RTL_INCS))) > $(BUILD)/synth/files.f
	$(SYNTH_RUN) $(DESIGN) $(BUILD)/synth/files.f $(SDC) $(BUILD)/synth > $(BUILD)/01_synth.log 2>&1 \
	  || { tail -20 $(BUILD)/01_synth.log; exit 1; }
	cp $(BUILD)/synth/$(DESIGN).v $@

$(BUILD)/rules.tcl: $(BUILD)/rules.key
	$(PYTHON) scripts/build_rules.py $(PLATFORM) $@ $(BUILD)/rules.json

# ----- layout stages --------------------------------------------------------
define layout_stage
	$(PNR_RUN) $(1) > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
endef

$(BUILD)/02_floorplan.odb: $(BUILD)/02_floorplan.key
	$(call layout_stage,$(LIB)/floorplan.tcl)

$(BUILD)/03_scan.odb: $(BUILD)/03_scan.key
	$(call layout_stage,$(LIB)/scan_swap.tcl)

$(BUILD)/04_power.odb: $(BUILD)/04_power.key
	$(call layout_stage,$(LIB)/power.tcl)

$(BUILD)/05_global_place.odb: $(BUILD)/05_global_place.key
	$(call layout_stage,$(LIB)/global_place.tcl)

$(BUILD)/06_detail_place.odb: $(BUILD)/06_detail_place.key
	$(call layout_stage,$(LIB)/detail_place.tcl)

# ----- checks ---------------------------------------------------------------
check-floorplan: $(BUILD)/02_floorplan.odb $(BUILD)/05_global_place.odb
	CHECK_STAGE=floorplan CHECK_DB=$(BUILD)/02_floorplan.odb $(PNR_RUN) scripts/check_floorplan.tcl \
	  > $(BUILD)/check_floorplan.02.log 2>&1 || { cat $(BUILD)/check_floorplan.02.log | grep -v '^read'; exit 1; }
	CHECK_STAGE=placed CHECK_DB=$(BUILD)/05_global_place.odb $(PNR_RUN) scripts/check_floorplan.tcl \
	  > $(BUILD)/check_floorplan.05.log 2>&1 || { cat $(BUILD)/check_floorplan.05.log | grep -v '^read'; exit 1; }
	@grep -h '^check' $(BUILD)/check_floorplan.02.log $(BUILD)/check_floorplan.05.log

RULES_DB ?= $(BUILD)/06_detail_place.odb
check-rules: $(RULES_DB) $(BUILD)/rules.tcl
	CHECK_DB=$(RULES_DB) RULES_REPORT=$(BUILD)/rules_violations.rpt $(PNR_RUN) scripts/check_rules.tcl \
	  > $(BUILD)/check_rules.log 2>&1 || { grep '^rules' $(BUILD)/check_rules.log; exit 1; }
	@grep '^rules' $(BUILD)/check_rules.log

ci-flow: $(BUILD)/05_global_place.odb check-floorplan
	$(PNR_LOG_CHECK) $(BUILD)/02_floorplan.log $(BUILD)/05_global_place.log
	$(PNR_RUN) $(LIB)/ci_checks.tcl > $(BUILD)/ci_checks.log 2>&1 \
	  || { grep -v '^read' $(BUILD)/ci_checks.log | tail -30; exit 1; }
	@grep '^ci' $(BUILD)/ci_checks.log

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)

FORCE:
