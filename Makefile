# ---------------------------------------------------------------------------
# Makefile : louise_aqm synthesis and layout
# ---------------------------------------------------------------------------

include tools/tools.mk
include tools/proof_tools.mk

DESIGN      := louise_aqm

# The configuration: louise_aqm_p16 is release 3.0, the 16-profile derivative,
# and is built by default; louise_aqm is release 2.0 (eight profiles). Each
# has its own design description, layout settings, build folder and sign-off
# configuration; the RTL is shared.
CONFIG      ?= louise_aqm_p16
ifeq ($(CONFIG),louise_aqm)
DESIGN_JSON    ?= design.json
SIGNOFF_CONFIG ?= signoff/louise_aqm_1ghz.toml
DIRECTED_DIR   ?= build/directed
SIGNOFF_OUT    ?= build/signoff/ci
PICTURE_PNG    ?= doc/pictures/placement.png
else
DESIGN_JSON    ?= designs/$(CONFIG).json
SIGNOFF_CONFIG ?= signoff/$(CONFIG).toml
DIRECTED_DIR   ?= build/$(CONFIG)/directed
SIGNOFF_OUT    ?= build/signoff/ci_$(CONFIG)
PICTURE_PNG    ?= doc/pictures/placement_$(subst louise_aqm_,,$(CONFIG)).png
endif
SDC         ?= constraints/func.sdc
BUILD       ?= build/$(CONFIG)
# Set, not defaulted: it is exported, so a make started by another one would
# otherwise keep the caller's settings under another CONFIG
BLOCK_DIR   := flow/$(CONFIG)
LIB         := flow/lib
PLATFORM    := $(FLOW_HOME)/platforms/asap7
PYTHON      ?= python3
PYTHON_EXE  ?= python3
FINAL        = $(BUILD)/final

RTL_FILES = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
CLOCK_PORTS = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(DESIGN_JSON))
RTL_INCS  = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get("inc", [])))' $(DESIGN_JSON))

export BLOCK_DIR
export BUILD_DIR := $(BUILD)
export SDC_FILE  := $(SDC)
export RULES_TCL := $(BUILD)/rules.tcl
export NETLIST   := $(BUILD)/01_synth.v

COMMON := $(LIB)/common.tcl $(BLOCK_DIR)/setup.tcl $(SDC)

.PHONY: all synth rules floorplan scan power global_place place cts global_route route final eco \
        ci-flow check-floorplan check-rules check-slvt check-utilization check-clock check-scan checks \
        check-spoiled clock-corners clock-sinks stages table-density views check-views check-views-spoiled signoff-layout picture versions clean FORCE
all: eco

synth:        $(BUILD)/01_synth.v
rules:        $(BUILD)/rules.tcl
floorplan:    $(BUILD)/02_floorplan.odb
scan:         $(BUILD)/03_scan.odb
power:        $(BUILD)/04_power.odb
global_place: $(BUILD)/05_global_place.odb
place:        $(BUILD)/06_detail_place.odb
cts:          $(BUILD)/07_cts.odb
global_route: $(BUILD)/08_grt.odb
route:        $(BUILD)/09_route.odb
final:        $(BUILD)/10_final.odb
eco:          $(BUILD)/11_eco.odb

# ----- layout merge ---------------------------------------------------------
# The macro has no layout of its own and stays an empty cell (a black box)
CELL_TAGS       := L R SL
GDS_ALLOW_EMPTY := fakeregfile_.*
MERGE_GDS = $(PYTHON_EXE) $(LIB)/merge_gds.py --tech $(PLATFORM)/KLayout/asap7.lyt \
  --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,$(CELL_TAGS),--lef $(PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  --lef $(PLATFORM)/lef/fakeregfile_128x64.lef \
  $(foreach tag,$(CELL_TAGS),--gds $(PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) \
  --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(DESIGN)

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
	  $(LIB)/floorplan.tcl $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/power.tcl)

$(BUILD)/03_scan.key: FORCE | $(BUILD)/02_floorplan.odb
	$(call content_key,$(BUILD)/02_floorplan.key $(COMMON) $(LIB)/scan_swap.tcl $(BLOCK_DIR)/scan.tcl)

$(BUILD)/04_power.key: FORCE | $(BUILD)/03_scan.odb
	$(call content_key,$(BUILD)/03_scan.key $(COMMON) $(LIB)/power.tcl $(BLOCK_DIR)/power.tcl)

$(BUILD)/05_global_place.key: FORCE | $(BUILD)/04_power.odb
	$(call content_key,$(BUILD)/04_power.key $(COMMON) $(LIB)/global_place.tcl $(LIB)/spares.tcl \
	  $(BLOCK_DIR)/scan.tcl $(BLOCK_DIR)/place.tcl $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/spares.tcl)

$(BUILD)/06_detail_place.key: FORCE | $(BUILD)/05_global_place.odb
	$(call content_key,$(BUILD)/05_global_place.key $(COMMON) $(LIB)/detail_place.tcl \
	  $(BLOCK_DIR)/scan.tcl $(BLOCK_DIR)/place.tcl)

$(BUILD)/07_cts.key: FORCE | $(BUILD)/06_detail_place.odb
	$(call content_key,$(BUILD)/06_detail_place.key $(COMMON) $(LIB)/clock_tree.tcl $(LIB)/clock_rules.tcl $(LIB)/spares.tcl \
	  $(LIB)/hold_report.tcl $(BLOCK_DIR)/place.tcl $(BLOCK_DIR)/clock.tcl $(BLOCK_DIR)/scan.tcl)

$(BUILD)/08_grt.key: FORCE | $(BUILD)/07_cts.odb
	$(call content_key,$(BUILD)/07_cts.key $(COMMON) $(LIB)/global_route.tcl $(LIB)/clock_rules.tcl \
	  $(BLOCK_DIR)/place.tcl $(BLOCK_DIR)/clock.tcl $(BLOCK_DIR)/route.tcl $(PNR_HOOKS))

$(BUILD)/09_route.key: FORCE | $(BUILD)/08_grt.odb
	$(call content_key,$(BUILD)/08_grt.key $(COMMON) $(LIB)/detail_route.tcl $(BLOCK_DIR)/route.tcl $(PNR_HOOKS))

$(BUILD)/10_final.key: FORCE | $(BUILD)/09_route.odb
	$(call content_key,$(BUILD)/09_route.key $(COMMON) $(LIB)/finish.tcl $(LIB)/reports.tcl $(LIB)/merge_gds.py \
	  $(BLOCK_DIR)/route.tcl $(BLOCK_DIR)/power.tcl)

$(BUILD)/11_eco.key: FORCE | $(BUILD)/10_final.odb
	$(call content_key,$(BUILD)/10_final.key $(COMMON) $(LIB)/eco.tcl $(LIB)/reports.tcl $(LIB)/hold_report.tcl $(LIB)/merge_gds.py \
	  $(BLOCK_DIR)/eco.tcl $(BLOCK_DIR)/route.tcl $(BLOCK_DIR)/clock.tcl $(BLOCK_DIR)/power.tcl $(PNR_HOOKS))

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

$(BUILD)/06_detail_place.v $(BUILD)/06_detail_place.def: $(BUILD)/06_detail_place.odb
	@test -s $@ || { echo "placement wrote no $@"; exit 1; }

$(BUILD)/07_cts.odb: $(BUILD)/07_cts.key
	$(call layout_stage,$(LIB)/clock_tree.tcl)

$(BUILD)/08_grt.odb: $(BUILD)/08_grt.key
	$(call layout_stage,$(LIB)/global_route.tcl)

$(BUILD)/10_final.odb: $(BUILD)/10_final.key
	$(call layout_stage,$(LIB)/finish.tcl)
	$(MERGE_GDS) $(BUILD)/10_final.def $(BUILD)/10_final.gds > $(BUILD)/10_final.gds.log 2>&1 \
	  || { tail -5 $(BUILD)/10_final.gds.log; exit 1; }

$(BUILD)/11_eco.odb: $(BUILD)/11_eco.key
	$(call layout_stage,$(LIB)/eco.tcl)
	$(MERGE_GDS) $(BUILD)/11_eco.def $(BUILD)/11_eco.gds > $(BUILD)/11_eco.gds.log 2>&1 \
	  || { tail -5 $(BUILD)/11_eco.gds.log; exit 1; }
	mkdir -p $(FINAL)
	cp $(BUILD)/11_eco.def $(FINAL)/$(DESIGN).def
	cp $(BUILD)/11_eco.v $(FINAL)/$(DESIGN).v
	cp $(BUILD)/11_eco.gds $(FINAL)/$(DESIGN).gds

# Detailed routing alone may take the router's own thread count
$(BUILD)/09_route.odb: $(BUILD)/09_route.key
	$(PNR_ROUTE_RUN) $(LIB)/detail_route.tcl > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; test ! -f $@ || mv $@ $(basename $@).failed.odb; exit 1; }

# ----- released layout ------------------------------------------------------
# Views, checks and sign-off read this layout: the routed ECO stage here; a
# metal-only change on it is made by eco/eco.mk
LAYOUT     ?= $(BUILD)/11_eco
VIEW_BUILD ?= $(BUILD)

# ----- hand-off views -------------------------------------------------------
# Timing views are written without set_driving_cell, whose slow cell would
# count into every arc of the model.
VIEWS     := $(BUILD)/views
VIEW_RUN   = VIEW_DIR=$(VIEWS) BUILD_DIR=$(VIEW_BUILD) $(PNR_RUN) $(LIB)/views.tcl
views: $(LAYOUT).odb
	@mkdir -p $(VIEWS)
	for mode in func shift; do \
	  sed '/^set_driving_cell/d' constraints/$$mode.sdc > $(VIEWS)/$$mode.undriven.sdc; \
	done
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner VIEW_MODE=func VIEW_SDC=$(VIEWS)/func.undriven.sdc VIEW_PARTS="lib spef" \
	    $(VIEW_RUN) > $(VIEWS)/$$corner.log 2>&1 || { tail -20 $(VIEWS)/$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	  VIEW_CORNER=slow VIEW_MODE=$$mode VIEW_SDC=constraints/$$mode.sdc VIEW_PARTS="sdc" \
	    $(VIEW_RUN) > $(VIEWS)/$$mode.log 2>&1 || { tail -20 $(VIEWS)/$$mode.log; exit 1; }; \
	done
	VIEW_CORNER=slow VIEW_MODE=func VIEW_SDC=constraints/func.sdc VIEW_PARTS="lef" \
	  $(VIEW_RUN) > $(VIEWS)/abstract.log 2>&1 || { tail -20 $(VIEWS)/abstract.log; exit 1; }
	$(PYTHON_EXE) scripts/abstract_lef.py --tech $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  --shapes $(VIEWS)/$(DESIGN).abstract.txt \
	  $(VIEWS)/$(DESIGN).raw.lef $(VIEWS)/$(DESIGN).lef >> $(VIEWS)/abstract.log 2>&1 \
	  || { tail -5 $(VIEWS)/abstract.log; exit 1; }
	rm -f $(VIEWS)/$(DESIGN).raw.lef $(VIEWS)/$(DESIGN).abstract.txt
	cp $(LAYOUT).gds $(VIEWS)/$(DESIGN).gds
	cp $(LAYOUT).v $(VIEWS)/$(DESIGN).v
	rm -f $(VIEWS)/*.undriven.sdc
	@ls -l $(VIEWS)

# The views as the chip reads them: abstract geometry, feedthroughs on the
# reserved tracks, models against the flat block, constraints. It reads what
# make views left and builds nothing.
CHECK_VIEWS_DIR ?= $(VIEWS)/check
CHECK_VIEWS_DEF ?= $(LAYOUT).def
check-views:
	@mkdir -p $(CHECK_VIEWS_DIR)
	VIEWS=$(VIEWS) CHECK_DIR=$(CHECK_VIEWS_DIR) CHECK_DEF=$(CHECK_VIEWS_DEF) CHECK_PYTHON=$(PYTHON_EXE) \
	  CHECK_RUN="$(PNR_RUN)" $(PNR_RUN) scripts/check_views.tcl > $(CHECK_VIEWS_DIR)/check.log 2>&1; \
	  status=$$?; grep '^views:' $(CHECK_VIEWS_DIR)/check.log; \
	  test $$status -eq 0 || { grep -q '^views: FAIL' $(CHECK_VIEWS_DIR)/check.log || tail -5 $(CHECK_VIEWS_DIR)/check.log; exit 1; }

# check-views must fail on views spoiled with one fault each
check-views-spoiled:
	bash tests/cases/views_spoil.sh $(VIEWS) $(CHECK_VIEWS_DIR)/spoiled THREADS=$(THREADS)

# ----- placement picture ----------------------------------------------------
# Reads the routed DEF as it stands and builds nothing
PICTURE_DEF ?= $(LAYOUT).def
picture:
	@test -f $(PICTURE_DEF) || { echo "picture: FAIL no $(PICTURE_DEF), make eco writes it"; exit 1; }
	@mkdir -p doc/pictures
	$(PYTHON_EXE) scripts/placement_picture.py \
	  $(foreach tag,$(CELL_TAGS),--lef $(PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	  --lef $(PLATFORM)/lef/fakeregfile_128x64.lef $(PICTURE_DEF) $(PICTURE_PNG)

# ----- checks ---------------------------------------------------------------
CHECK_LAYOUT ?= $(LAYOUT)
check-floorplan: $(BUILD)/02_floorplan.odb $(BUILD)/05_global_place.odb
	CHECK_STAGE=floorplan CHECK_DB=$(BUILD)/02_floorplan.odb $(PNR_RUN) scripts/check_floorplan.tcl \
	  > $(BUILD)/check_floorplan.02.log 2>&1 || { cat $(BUILD)/check_floorplan.02.log | grep -v '^read'; exit 1; }
	CHECK_STAGE=placed CHECK_DB=$(BUILD)/05_global_place.odb $(PNR_RUN) scripts/check_floorplan.tcl \
	  > $(BUILD)/check_floorplan.05.log 2>&1 || { cat $(BUILD)/check_floorplan.05.log | grep -v '^read'; exit 1; }
	@grep -h '^check' $(BUILD)/check_floorplan.02.log $(BUILD)/check_floorplan.05.log

RULES_DB ?= $(CHECK_LAYOUT).odb
check-rules: $(RULES_DB) $(BUILD)/rules.tcl
	CHECK_DB=$(RULES_DB) RULES_REPORT=$(BUILD)/rules_violations.rpt $(PNR_RUN) scripts/check_rules.tcl \
	  > $(BUILD)/check_rules.log 2>&1 || { grep '^rules' $(BUILD)/check_rules.log; exit 1; }
	@grep '^rules' $(BUILD)/check_rules.log

stages: $(BUILD)/06_detail_place.odb
	STAGE_DB=$< STAGE_REPORT=$(BUILD)/06_detail_place.stages.rpt $(PNR_RUN) scripts/report_stages.tcl \
	  > $(BUILD)/report_stages.log 2>&1 || { tail -5 $(BUILD)/report_stages.log; exit 1; }
	@cat $(BUILD)/06_detail_place.stages.rpt

# Density of the profile table's bins with padding, and the global route's
# overflow over them
table-density: $(BUILD)/08_grt.odb
	DENSITY_DB=$< DENSITY_CONGESTION=$(BUILD)/08_grt.congestion.rpt DENSITY_REPORT=$(BUILD)/08_grt.density.rpt \
	  $(PNR_RUN) scripts/table_density.tcl > $(BUILD)/table_density.log 2>&1 \
	  || { tail -5 $(BUILD)/table_density.log; exit 1; }
	@tail -4 $(BUILD)/08_grt.density.rpt

check-slvt: $(CHECK_LAYOUT).odb
	CHECK_DB=$(CHECK_LAYOUT).odb $(PNR_RUN) scripts/check_slvt.tcl > $(BUILD)/check_slvt.log 2>&1 \
	  || { grep '^slvt' $(BUILD)/check_slvt.log; exit 1; }
	@grep '^slvt' $(BUILD)/check_slvt.log

check-utilization: $(CHECK_LAYOUT).odb
	CHECK_DB=$(CHECK_LAYOUT).odb $(PNR_RUN) scripts/check_utilization.tcl > $(BUILD)/check_utilization.log 2>&1 \
	  || { grep '^utilization' $(BUILD)/check_utilization.log; exit 1; }
	@grep '^utilization' $(BUILD)/check_utilization.log

check-clock: $(CHECK_LAYOUT).odb
	CHECK_DB=$(CHECK_LAYOUT).odb CHECK_SPEF=$(CHECK_LAYOUT).spef $(PNR_RUN) scripts/check_clock.tcl \
	  > $(BUILD)/check_clock.log 2>&1 || { grep '^clock' $(BUILD)/check_clock.log; exit 1; }
	@grep '^clock' $(BUILD)/check_clock.log

# Insertion delay and skew at every corner, for the chip's clock tree
clock-corners: $(CHECK_LAYOUT).odb
	@for corner in slow typical fast; do \
	  CHECK_CORNER=$$corner CHECK_DB=$(CHECK_LAYOUT).odb CHECK_SPEF=$(CHECK_LAYOUT).spef $(PNR_RUN) \
	    scripts/check_clock.tcl > $(BUILD)/check_clock.$$corner.log 2>&1 || exit 1; \
	  grep '^clock' $(BUILD)/check_clock.$$corner.log; \
	done

# Clock arrival at the macros, at each tree level and at the port registers
clock-sinks: $(CHECK_LAYOUT).odb
	@for corner in slow typical fast; do \
	  CHECK_CORNER=$$corner CHECK_DB=$(CHECK_LAYOUT).odb CHECK_SPEF=$(CHECK_LAYOUT).spef $(PNR_RUN) \
	    scripts/clock_sinks.tcl > $(BUILD)/clock_sinks.$$corner.log 2>&1 || { grep '^sinks' $(BUILD)/clock_sinks.$$corner.log; tail -3 $(BUILD)/clock_sinks.$$corner.log; exit 1; }; \
	  echo "sinks at the $$corner corner"; grep '^sinks' $(BUILD)/clock_sinks.$$corner.log; \
	done

# The chains as ordered after the clock tree are the reference for the
# shift test on the final netlist
SCAN_REFERENCE ?= $(BUILD)/07_cts.odb
SCAN_DIR       ?= $(BUILD)/scan
check-scan: $(CHECK_LAYOUT).odb $(SCAN_REFERENCE)
	@mkdir -p $(SCAN_DIR)
	CHECK_DB=$(SCAN_REFERENCE) CHAINS_FILE=$(SCAN_DIR)/chains.txt $(PNR_RUN) scripts/scan_chains.tcl \
	  > $(SCAN_DIR)/chains.log 2>&1 || { grep '^chains' $(SCAN_DIR)/chains.log; exit 1; }
	$(PYTHON) scripts/check_scan.py prepare --chains $(SCAN_DIR)/chains.txt --netlist $(CHECK_LAYOUT).v \
	  --models $(PLATFORM)/verilog/stdcell --macro-model model/fakeregfile_128x64.sv --out $(SCAN_DIR)
	$(SIM_RUN) -f $(SCAN_DIR)/files.f --top scan_shift_tb > $(SCAN_DIR)/sim.log 2>&1; status=$$?; \
	  $(PYTHON) scripts/check_scan.py judge $(SCAN_DIR)/sim.log && test $$status -eq 0

checks: check-rules check-slvt check-utilization check-clock check-scan

# ----- spoiled layouts ------------------------------------------------------
# Each check must fail on a copy of the routed layout spoiled with one fault
# of its kind, and print the line that names that fault. A case that is caught
# leaves its log and removes its layout copy; one that is not keeps both.
SPOILED     ?= $(BUILD)/spoiled
SPOIL_NAMES := clock_layers padding reserved_track scan_chain slvt_share clock_drive unplaced_cell

$(SPOILED)/%.odb: tests/cases/spoil_%.tcl tests/cases/spoil_setup.tcl $(LAYOUT).odb $(BUILD)/rules.tcl
	@mkdir -p $(@D)
	CHECK_DB=$(LAYOUT).odb SPOILED_DB=$@ $(PNR_RUN) $< > $(basename $@).log 2>&1 \
	  || { tail -5 $(basename $@).log; exit 1; }
	@grep '^spoil' $(basename $@).log

$(SPOILED)/%.spef: $(LAYOUT).spef
	@mkdir -p $(@D)
	cp $< $@

# The parent has brought the layouts up to date, so the child make is told
# to take them as they are (-o is not passed down by make itself)
define spoil_case
	@if $(MAKE) --no-print-directory $(2) CHECK_LAYOUT=$(SPOILED)/$(1) SCAN_DIR=$(SPOILED)/$(1).scan \
	    -o $(SPOILED)/$(1).odb -o $(SCAN_REFERENCE) -o $(BUILD)/rules.tcl > $(SPOILED)/$(1).$(2).log 2>&1; then \
	  echo "spoiled: $(2) passed $(1)"; exit 1; \
	elif ! grep -q '$(3)' $(SPOILED)/$(1).$(2).log; then \
	  echo "spoiled: $(2) failed on $(1) without printing '$(3)'"; tail -5 $(SPOILED)/$(1).$(2).log; exit 1; \
	else \
	  echo "spoiled: $(2) failed on $(1), as it must"; grep -m 2 '$(3)' $(SPOILED)/$(1).$(2).log; \
	  rm -rf $(SPOILED)/$(1).odb $(SPOILED)/$(1).v $(SPOILED)/$(1).spef $(SPOILED)/$(1).scan; \
	fi
endef

check-spoiled: $(foreach name,$(SPOIL_NAMES),$(SPOILED)/$(name).odb) $(SPOILED)/clock_drive.spef \
               $(SCAN_REFERENCE)
	$(call spoil_case,clock_layers,check-rules,^rules clock_layers at)
	$(call spoil_case,padding,check-rules,^rules padding at)
	$(call spoil_case,reserved_track,check-rules,^rules reserved_track at)
	$(call spoil_case,scan_chain,check-scan,^scan FAIL: the shift test did not pass)
	$(call spoil_case,slvt_share,check-slvt,^slvt FAIL: [0-9.]* % of)
	$(call spoil_case,clock_drive,check-clock,^clock FAIL: clk)
	$(call spoil_case,unplaced_cell,check-utilization,^utilization FAIL: 1 instances are not placed)

ci-flow: $(BUILD)/05_global_place.odb check-floorplan
	$(PNR_LOG_CHECK) $(BUILD)/02_floorplan.log $(BUILD)/05_global_place.log
	$(PNR_RUN) $(LIB)/ci_checks.tcl > $(BUILD)/ci_checks.log 2>&1 \
	  || { grep -v '^read' $(BUILD)/ci_checks.log | tail -30; exit 1; }
	@grep '^ci' $(BUILD)/ci_checks.log

# ----- equivalence ----------------------------------------------------------
.PHONY: equiv ci ci-steps ci-release ci-function ci-early

# The placed netlist against the RTL in functional mode: scan held off, and the
# stitched scan outputs compared in neither design
EQUIV_NETLIST ?= $(BUILD)/06_detail_place.v
EQUIV_DIR     ?= $(BUILD)/equiv
equiv: $(EQUIV_NETLIST) $(BUILD)/01_synth.v
	EQUIV_CLOCKS="$(CLOCK_PORTS)" EQUIV_HOLD="scan_en=0 scan_mode=0" EQUIV_REMOVE="scan_out" \
	  $(EQUIV_RUN) $(DESIGN) $(EQUIV_NETLIST) $(BUILD)/synth/stages $(EQUIV_DIR) $(RTL_FILES)

# The routed netlist against the RTL, likewise
equiv-final: $(LAYOUT).odb
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(LAYOUT).v EQUIV_DIR=$(BUILD)/equiv_final

# ----- unit proofs ----------------------------------------------------------
# A unit changed for release 2.0 is proved equal to release 1.2.1's unit in
# both directions, scan held off (clock gates and load selects differ only in
# capture mode). tests/cases/release_1.2.1 holds release 1.2.1's files,
# copied unchanged from commit 2e5da32. The spoiled candidate loads bit 16
# on every write to its entry and must fail.
UNIT_GOLDEN   := tests/cases/release_1.2.1
UNIT_MODULES  := aqm_profiles
UNIT_DIR      ?= $(BUILD)/unit_proof
UNIT_PROOF     = EQUIV_UNIT_MODE=replace EQUIV_UNIT_HOLD="scan_mode=0 scan_en=0" THREADS=$(THREADS) tools/equiv_unit.sh
.PHONY: unit-proof
unit-proof:
	@mkdir -p $(UNIT_DIR)/spoiled
	cp rtl/aqm_pkg.sv rtl/aqm_clock_gate.sv $(UNIT_DIR)/spoiled/
	sed 's/if (entry_enable & group_load\[g\]) begin/if (entry_enable) begin/' rtl/aqm_profiles.sv \
	  > $(UNIT_DIR)/spoiled/aqm_profiles.sv
	! cmp -s rtl/aqm_profiles.sv $(UNIT_DIR)/spoiled/aqm_profiles.sv
	@for module in $(UNIT_MODULES); do \
	  $(UNIT_PROOF) $$module $(UNIT_GOLDEN) rtl $(UNIT_DIR)/$$module.new > $(UNIT_DIR)/$$module.new.log 2>&1 \
	    || { tail -3 $(UNIT_DIR)/$$module.new.log; exit 1; }; \
	  tail -1 $(UNIT_DIR)/$$module.new.log; \
	  $(UNIT_PROOF) $$module rtl $(UNIT_GOLDEN) $(UNIT_DIR)/$$module.old > $(UNIT_DIR)/$$module.old.log 2>&1 \
	    || { tail -3 $(UNIT_DIR)/$$module.old.log; exit 1; }; \
	  tail -1 $(UNIT_DIR)/$$module.old.log; \
	done
	@if $(UNIT_PROOF) aqm_profiles $(UNIT_GOLDEN) $(UNIT_DIR)/spoiled $(UNIT_DIR)/spoiled.proof \
	    > $(UNIT_DIR)/spoiled.log 2>&1; then \
	  echo "unit-proof: FAIL the spoiled aqm_profiles was proved equal"; exit 1; \
	else \
	  echo "unit-proof: the spoiled aqm_profiles failed, as it must"; grep -m 1 'Verdict' $(UNIT_DIR)/spoiled.log; \
	fi

# ----- surviving mutants ----------------------------------------------------
# Each mutant that survives the locked bench is applied to a copy of the RTL
# and the unit that holds it is proved to give the same outputs, scan held
# off. The spoiled copy of mutant 17 of --seed 1 changes an output and must
# be found different. One verdict line per mutant; MUTANT_NAMES picks some.
MUTANT_TABLE ?= tests/mutants/proofs/proofs.txt
MUTANT_DIR   ?= $(BUILD)/mutant_proof
.PHONY: mutant-proof
mutant-proof:
	$(MUTANT_PROOF) $(MUTANT_TABLE) $(MUTANT_DIR) $(MUTANT_NAMES)

# ----- four-state reset check -----------------------------------------------
# No control output may be unknown once both resets have acted
.PHONY: check-xprop
XCHECK_BENCH ?= tb/louise_aqm_xcheck_tb.sv
check-xprop:
	$(XCHECK_RUN) $(DESIGN_JSON) $(XCHECK_BENCH) $(BUILD)/xcheck

# ----- directed testbench ---------------------------------------------------
# The directed bench takes the runs that the sign-off configuration lists for
# it, each with the first clock's period added last, as the sign-off does. A
# run passes when the simulator exits 0 and the last line of its log is
# BENCH PASS.
DIRECTED_TOP     := louise_aqm_directed_tb
DIRECTED_CELLS   := $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
DIRECTED_PATCHES := $(sort $(wildcard tests/mutants/*.patch))
DIRECTED_BENCH    = $(shell $(PYTHON) -c 'import sys,tomllib; b = [b for b in tomllib.load(open(sys.argv[1], "rb")).get("extra_bench", []) if b["top"] == sys.argv[2]]; print(" ".join(b[0][sys.argv[3]]) if b else "")' $(SIGNOFF_CONFIG) $(DIRECTED_TOP) $(1))
DIRECTED_FILES    = $(call DIRECTED_BENCH,files)
DIRECTED_RUNS     = $(call DIRECTED_BENCH,plusargs)
DIRECTED_PERIOD   = $(shell $(PYTHON) -c 'import json,sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_JSON))

# Shell text: every run on the RTL in $$rtl, logs in $$out, one line per run
# headed $$label, and the failed runs left in $$failed
define directed_runs
mkdir -p $$out; \
for file in $(RTL_FILES); do echo $$rtl/$${file#rtl/}; done > $$out/files.f; \
printf '%s\n' $(DIRECTED_FILES) $(DIRECTED_CELLS) >> $$out/files.f; \
failed=""; \
for run in $(DIRECTED_RUNS); do \
  name=$${run#+}; log=$$out/$$name.log; \
  $(SIM_RUN) -f $$out/files.f --top $(DIRECTED_TOP) $$run +period_ns=$(DIRECTED_PERIOD) > $$log 2>&1; rc=$$?; \
  if [ $$rc -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
    echo "$$label: $$name passed"; \
  else \
    echo "$$label: $$name failed (exit $$rc): $$(grep -m 1 'BENCH FAIL' $$log || tail -n 1 $$log)"; \
    failed="$$failed $$name"; \
  fi; \
done
endef

.PHONY: directed directed-mutants
directed:
	@test -n "$(DIRECTED_RUNS)" || { echo "directed: FAIL $(SIGNOFF_CONFIG) lists no run of $(DIRECTED_TOP)"; exit 1; }
	@test -f $(DIRECTED_CELLS) || { echo "directed: FAIL no cell models $(DIRECTED_CELLS)"; exit 1; }
	@rtl=rtl; out=$(DIRECTED_DIR)/rtl; label=directed; $(directed_runs); \
	  if [ -n "$$failed" ]; then echo "directed: FAIL$$failed"; exit 1; fi; \
	  echo "directed: PASS, $(words $(DIRECTED_RUNS)) runs"

# Each patch of tests/mutants plants one mutant of the sign-off's mutant
# check in a copy of rtl/. The bench must pass on rtl/ and fail on every copy.
# A caught mutant's copy keeps only its run logs.
directed-mutants:
	@test -n "$(DIRECTED_PATCHES)" || { echo "directed-mutants: FAIL no patch in tests/mutants"; exit 1; }
	@test -n "$(DIRECTED_RUNS)" || { echo "directed-mutants: FAIL $(SIGNOFF_CONFIG) lists no run of $(DIRECTED_TOP)"; exit 1; }
	@test -f $(DIRECTED_CELLS) || { echo "directed-mutants: FAIL no cell models $(DIRECTED_CELLS)"; exit 1; }
	@rtl=rtl; out=$(DIRECTED_DIR)/rtl; label=clean; $(directed_runs); \
	  if [ -n "$$failed" ]; then echo "directed-mutants: FAIL the clean RTL fails$$failed"; exit 1; fi
	@status=0; \
	for patch in $(DIRECTED_PATCHES); do \
	  mutant=$$(basename $$patch .patch); copy=$(DIRECTED_DIR)/mutants/$$mutant; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/rtl; \
	  if ! (cd $$copy && patch -s -p1 < $(CURDIR)/$$patch); then \
	    echo "directed-mutants: FAIL $$patch does not apply"; status=1; continue; \
	  fi; \
	  rtl=$$copy/rtl; out=$$copy/runs; label=$$mutant; $(directed_runs); \
	  if [ -z "$$failed" ]; then \
	    echo "directed-mutants: FAIL $$mutant passed every run"; status=1; \
	  else \
	    echo "directed-mutants: $$mutant caught by$$failed"; \
	    find $$copy ! -type d ! -name '*.log' -delete; find $$copy -depth -type d -empty -delete; \
	  fi; \
	done; \
	test $$status -eq 0 && echo "directed-mutants: PASS, $(words $(DIRECTED_PATCHES)) mutants caught"

# ----- continuous integration -----------------------------------------------
# Every step runs on the derivative; release 2.0's configuration gets its lock,
# design and bench. Two branches run side by side, each step after the one
# before it in its branch: the function steps, and the flow chain (flow
# through global placement, equivalence of the placed netlist, early sign-off,
# floorplan check). Each branch has its own thread count, and the two fit the
# machine together. A branch stops at its first failure, and the other branch
# starts no further step once it sees that; a step not started is reported as
# not run. Each step's output is printed whole when it ends, one step at a
# time. Each sign-off subset keeps its own folder under SIGNOFF_OUT.
SIGNOFF        ?= signoff
CI_CONFIG      ?= louise_aqm_p16
CI_FUNCTION    ?= lock,design,bench,mutants,coverage,faults
CI_RELEASE     ?= lock,design,bench
CI_FUNCTION_STEPS := ci-release ci-function directed directed-mutants
CI_FLOW_STEPS     := ci-flow equiv ci-early check-floorplan
CI_STEPS          := $(CI_FUNCTION_STEPS) $(CI_FLOW_STEPS)
# Cores of each branch: the function branch's sign-off jobs, and the flow
# chain's early sign-off jobs (its layout stages and proof keep THREADS).
# The early sign-off times two modes at three corners, one timer each, so six
# jobs run them at once; the two take 15 cores together.
CI_FUNCTION_JOBS  ?= 9
CI_EARLY_JOBS     ?= 6
CI_LOGS           ?= build/ci

ci-release:
	$(SIGNOFF) run signoff/louise_aqm_1ghz.toml --only $(CI_RELEASE) -j $(CI_FUNCTION_JOBS) --out build/signoff/ci_release

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION) -j $(CI_FUNCTION_JOBS) --out $(SIGNOFF_OUT)/function

# The placed DEF: the command's own timer reads an older database schema than
# the flow writes, so it cannot take the flow's database
ci-early: $(BUILD)/06_detail_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $< -j $(CI_EARLY_JOBS) --out $(SIGNOFF_OUT)/early

# Shell text: the steps of branch $(1) in order, each logged to its own file.
# After a failure in either branch, each step left is reported as not run.
define ci_branch
failed=0; \
for step in $(2); do \
  if [ $$failed -ne 0 ] || [ -e $(CI_LOGS)/failed ]; then \
    flock $(CI_LOGS)/print echo "ci step $$step not run: ci step $$(head -n 1 $(CI_LOGS)/failed) failed"; continue; \
  fi; \
  start=$$(date +%s); \
  $(MAKE) --no-print-directory CONFIG=$(CI_CONFIG) $$step > $(CI_LOGS)/$$step.log 2>&1; status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  { echo "----- $(1) branch, step $$step"; cat $(CI_LOGS)/$$step.log; \
    if [ $$status -eq 0 ]; then echo "ci step $$step passed in $$seconds s"; \
    else echo "ci step $$step failed in $$seconds s"; fi; } > $(CI_LOGS)/$$step.out; \
  flock $(CI_LOGS)/print cat $(CI_LOGS)/$$step.out; \
  if [ $$status -ne 0 ]; then echo $$step >> $(CI_LOGS)/failed; failed=1; fi; \
done; \
test $$failed -eq 0
endef

ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS)
	@( $(call ci_branch,function,$(CI_FUNCTION_STEPS)) ) & function=$$!; \
	 ( $(call ci_branch,flow,$(CI_FLOW_STEPS)) ) & flow=$$!; \
	 wait $$function; function_status=$$?; wait $$flow; flow_status=$$?; \
	 test $$function_status -eq 0 && test $$flow_status -eq 0

ci-steps:
	@echo $(CI_STEPS)

# ----- sign-off -------------------------------------------------------------
# The release from its sources to the final layout and views, then the
# sign-off command on every check and the project's own checks.
# The sign-off command may take more jobs than the layout's pinned threads.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= $(THREADS)
.PHONY: signoff
signoff: eco views
	@status=0; \
	  $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) --no-print-directory checks check-views check-xprop equiv-final || status=1; \
	  exit $$status

# ----- sign-off between layouts ---------------------------------------------
# One subset at a time, and nothing else heavy beside it
comma              := ,
LAYOUT_ONLY        ?= slack,electrical
LAYOUT_SIGNOFF_OUT ?= build/signoff-$(subst $(comma),-,$(LAYOUT_ONLY))$(if $(filter-out louise_aqm,$(CONFIG)),-$(CONFIG))
signoff-layout: $(LAYOUT).odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(LAYOUT_ONLY) -j $(THREADS) --out $(LAYOUT_SIGNOFF_OUT)

# ----- metal-only change ----------------------------------------------------
include eco/eco.mk

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)

FORCE:
