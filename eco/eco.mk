# ---------------------------------------------------------------------------
# eco.mk : a metal-only change on this release's routed layout
# ---------------------------------------------------------------------------
# This release's sources and layout stages are left as they are. A change is
# applied to a copy of the sources under ECO_BUILD, synthesized there, and
# made on the routed layout of this tree by connecting spare cells.
#
# A change lives in a folder of its own (ECO_CHANGE), which this release does
# not hold:
#   *.patch              the change to rtl/, model/ and tb/, applied in name order
#   hand_patch.tsv       optional rows written by hand, applied first
#   netlist_patch.tsv    the generated rows (make patch-list writes them)
#   base.sha256          sha256sum line of the routed DEF that was signed off
#   signoff.toml         the change's sign-off configuration, with [frozen]

ECO_BASE    ?= build/$(DESIGN)
ECO_BUILD   ?= build/$(DESIGN)_eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_CHANGE  ?= eco/change
ECO_CONFIG  ?= $(ECO_CHANGE)/signoff.toml
ECO_PATCHES ?= $(sort $(wildcard $(ECO_CHANGE)/*.patch))
ECO_HAND    ?= $(wildcard $(ECO_CHANGE)/hand_patch.tsv)
ECO_LIST    ?= $(ECO_CHANGE)/netlist_patch.tsv
ECO_BASE_SUM = $(ECO_CHANGE)/base.sha256
ECO_LAYOUT  := $(ECO_BUILD)/12_metal

# The flow copies and patches release 2.0's design description and takes
# release 2.0's layout settings; it has not been set up or run on the
# 16-profile derivative, so its targets fail under any other configuration.
ECO_TARGETS := eco-source eco-synth metal patch-list patch-proof eco-refuse eco-views eco-check-views \
  eco-picture eco-checks eco-equiv-final check-eco ci-eco-function eco-paths
ifneq ($(CONFIG),louise_aqm)
.PHONY: $(ECO_TARGETS)
$(ECO_TARGETS):
	@echo "eco: FAIL the metal-only flow takes release 2.0's configuration only; run make CONFIG=louise_aqm $@"; exit 1
else

# Each step of a change stops at once where no change is given
ECO_GIVEN = @test -n "$(ECO_PATCHES)" || { echo "eco: FAIL no change: $(ECO_CHANGE) holds no *.patch"; exit 1; }

include tools/eco_tools.mk

# Make, run again in the change's tree: its sources, build folder, layout
# and sign-off configuration, with the base's chains as scan reference
ECO_VARS = ECO_BASE=$(ECO_BASE) BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_SRC)/design.json LAYOUT=$(ECO_LAYOUT) \
  RULES_TCL=$(ECO_BASE)/rules.tcl \
  VIEW_BUILD=$(ECO_BUILD)/view_db SCAN_REFERENCE=$(ECO_BASE)/07_cts.odb SIGNOFF_CONFIG=$(ECO_CONFIG) \
  XCHECK_BENCH=$(ECO_SRC)/tb/louise_aqm_xcheck_tb.sv
ECO_MAKE = $(MAKE) --no-print-directory $(ECO_VARS)

.PHONY: eco-source eco-synth metal patch-list patch-proof eco-views eco-check-views eco-checks check-eco \
        eco-refuse eco-picture ci-eco-function eco-paths eco-equiv-final

eco-source: $(ECO_SRC)/design.json
eco-synth:  $(ECO_BUILD)/01_synth.v
metal:      $(ECO_LAYOUT).odb

# ----- sources --------------------------------------------------------------
# The copy's design.json names the copy's files from the project root
$(ECO_BUILD)/src.key: FORCE
	$(call content_key,design.json $(sort $(wildcard rtl/* model/* tb/*)) $(ECO_PATCHES))

$(ECO_SRC)/design.json: $(ECO_BUILD)/src.key
	$(ECO_GIVEN)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_source.py design.json $(ECO_SRC) > $@.new && mv $@.new $@

# ----- synthesis ------------------------------------------------------------
# The same synthesis as the base's, on the copy. Make run in the change's
# tree has the Makefile's own rule for it.
ifneq ($(BUILD),$(ECO_BUILD))
$(ECO_BUILD)/01_synth.v: $(ECO_SRC)/design.json FORCE
	@$(ECO_MAKE) synth
endif

# ----- base -----------------------------------------------------------------
# The base must be the routed layout that was signed off, as the change names it
$(ECO_BUILD)/base.checked: $(ECO_BASE)/11_eco.odb
	$(ECO_GIVEN)
	@test -s $(ECO_BASE_SUM) || { echo "base: FAIL no $(ECO_BASE_SUM)"; exit 1; }
	@mkdir -p $(@D)
	@sed 's#  .*#  $(ECO_BASE)/11_eco.def#' $(ECO_BASE_SUM) | sha256sum --check --quiet \
	  || { echo "base: $(ECO_BASE)/11_eco.def differs from the layout named in $(ECO_BASE_SUM)"; exit 1; }
	@echo "base: $(ECO_BASE)/11_eco.def is the routed layout named in $(ECO_BASE_SUM)"
	@touch $@

# ----- patch list -----------------------------------------------------------
# Rows written by hand (ECO_HAND), if any, come first. The generator
# applies them to the base, finds the points that still differ from the new
# synthesis and writes the rest (ECO_LIST), which is kept in the repository;
# the metal stage refuses a list that differs from the one generated now.
PATCH_RUN = $(PYTHON) scripts/eco_patch.py --base $(ECO_BASE)/11_eco.v --base-def $(ECO_BASE)/11_eco.def \
  --new $(ECO_BUILD)/01_synth.v --slack $(ECO_BUILD)/12_slack.tsv --flow-home $(FLOW_HOME) \
  --work $(ECO_BUILD)/patch $(if $(ECO_HAND),--hand $(ECO_HAND)) --mapper "$(CONE_MAP_RUN)"

# Setup slack of the base's endpoints orders the patch, worst first
$(ECO_BUILD)/12_slack.tsv: $(ECO_BUILD)/base.checked $(LIB)/endpoint_slack.tcl $(ECO_BASE)/rules.tcl
	@mkdir -p $(@D)
	SLACK_LAYOUT=$(ECO_BASE)/11_eco SLACK_FILE=$@ RULES_TCL=$(ECO_BASE)/rules.tcl $(PNR_RUN) \
	  $(LIB)/endpoint_slack.tcl > $(ECO_BUILD)/12_slack.log 2>&1 || { tail -5 $(ECO_BUILD)/12_slack.log; exit 1; }

$(ECO_BUILD)/12_patch.tsv: $(ECO_BUILD)/base.checked $(ECO_BUILD)/01_synth.v $(ECO_BUILD)/12_slack.tsv \
                           scripts/eco_patch.py $(ECO_HAND)
	@mkdir -p $(ECO_BUILD)/patch
	THREADS=$(THREADS) $(PATCH_RUN) --patch $@ --netlist $(ECO_BUILD)/12_patch.v \
	  --proof-netlist $(ECO_BUILD)/12_patch.proof.v > $(ECO_BUILD)/12_patch.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/12_patch.log; exit 1; }

patch-list: $(ECO_BUILD)/12_patch.tsv
	cp $< $(ECO_LIST)

# The patched netlist proved equal to the new RTL before the layout takes it
patch-proof: $(ECO_BUILD)/12_patch.tsv
	bash eco/eco_prove.sh $(ECO_BUILD)/12_patch.proof.v $(ECO_BUILD)/patch_proof $(ECO_BUILD)/01_synth.v \
	  $(ECO_VARS)

# The apply step and the generator must refuse a patch that needs more than
# wires and spare cells. The cases take a small change of their own on this
# release's layout: the bench fault that clears XOFF with headroom left.
REFUSE_BUILD := build/$(DESIGN)_refuse
eco-refuse: $(ECO_BASE)/11_eco.odb
	@$(MAKE) --no-print-directory ECO_BUILD=$(REFUSE_BUILD) ECO_PATCHES=tests/cases/xoff_clear_headroom.patch eco-synth
	bash eco/eco_refuse.sh $(ECO_BASE) $(REFUSE_BUILD)/01_synth.v $(REFUSE_BUILD)/refuse

# ----- metal-only stage -----------------------------------------------------
$(ECO_BUILD)/12_metal.key: FORCE | $(ECO_BUILD)/base.checked $(ECO_BUILD)/12_patch.tsv
	@cmp -s $(ECO_BUILD)/12_patch.tsv $(ECO_LIST) \
	  || { echo "metal: $(ECO_LIST) differs from the patch generated now; make patch-list writes it"; exit 1; }
	$(call content_key,$(ECO_BASE)/11_eco.key $(ECO_HAND) $(ECO_LIST) $(COMMON) $(LIB)/metal_eco.tcl \
	  $(LIB)/eco_apply.tcl $(LIB)/reports.tcl $(LIB)/merge_gds.py $(BLOCK_DIR)/route.tcl $(BLOCK_DIR)/clock.tcl \
	  $(BLOCK_DIR)/power.tcl $(BLOCK_DIR)/eco.tcl $(PNR_HOOKS))

# The view script reads its layout as 11_eco.odb of its build folder, so
# the change's views read a link of that name in a folder of their own
$(ECO_LAYOUT).odb: $(ECO_BUILD)/12_metal.key $(ECO_BASE)/rules.tcl
	BUILD_DIR=$(ECO_BUILD) RULES_TCL=$(ECO_BASE)/rules.tcl ECO_BASE_ODB=$(ECO_BASE)/11_eco.odb \
	  ECO_PATCH="$(ECO_HAND) $(ECO_LIST)" $(PNR_ROUTE_RUN) $(LIB)/metal_eco.tcl \
	  > $(ECO_LAYOUT).log 2>&1 || { tail -20 $(ECO_LAYOUT).log; exit 1; }
	$(MERGE_GDS) $(ECO_LAYOUT).def $(ECO_LAYOUT).gds > $(ECO_LAYOUT).gds.log 2>&1 \
	  || { tail -5 $(ECO_LAYOUT).gds.log; exit 1; }
	mkdir -p $(ECO_BUILD)/final $(ECO_BUILD)/view_db
	cp $(ECO_LAYOUT).def $(ECO_BUILD)/final/$(DESIGN).def
	cp $(ECO_LAYOUT).v $(ECO_BUILD)/final/$(DESIGN).v
	cp $(ECO_LAYOUT).gds $(ECO_BUILD)/final/$(DESIGN).gds
	ln -sfn ../12_metal.odb $(ECO_BUILD)/view_db/11_eco.odb

# ----- views and checks of the change ---------------------------------------
# The parent has brought the layout up to date, so the child takes it as it is
ECO_TAKEN = -o $(ECO_LAYOUT).odb -o $(ECO_BASE)/07_cts.odb -o $(ECO_BASE)/11_eco.odb

eco-views: $(ECO_LAYOUT).odb
	@$(ECO_MAKE) views $(ECO_TAKEN)

eco-check-views:
	@$(ECO_MAKE) check-views

eco-picture:
	@$(ECO_MAKE) picture

eco-checks: $(ECO_LAYOUT).odb $(ECO_BASE)/07_cts.odb
	@status=0; \
	  $(ECO_MAKE) checks check-views check-xprop $(ECO_TAKEN) || status=1; \
	  $(MAKE) --no-print-directory eco-equiv-final check-eco || status=1; \
	  exit $$status

# The routed netlist against the change's RTL, with the spare flops named
# after the registers that they hold, as in the patch proof
eco-equiv-final: $(ECO_LAYOUT).odb
	$(PYTHON) scripts/eco_proof_names.py $(ECO_LAYOUT).v $(ECO_LAYOUT).proof.v $(ECO_HAND) $(ECO_LIST)
	bash eco/eco_prove.sh $(ECO_LAYOUT).proof.v $(ECO_BUILD)/equiv_final $(ECO_BUILD)/01_synth.v $(ECO_VARS)

# Spare cells used against the patch lists, and the masks that changed
check-eco: $(ECO_LAYOUT).odb
	$(PYTHON) scripts/check_eco.py --base $(ECO_BASE)/11_eco.def --layout $(ECO_LAYOUT).def \
	  $(addprefix --patch ,$(ECO_HAND) $(ECO_LIST))

ci-eco-function: $(ECO_SRC)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) --only $(CI_ECO_FUNCTION) -j $(THREADS) --out $(SIGNOFF_OUT)/eco-function

CI_ECO_FUNCTION ?= lock,design,bench,mutants,coverage,faults

# Setup and hold through each spare that the patch uses, at SS and FF
ECO_SPARES = $(shell cut -f1,2 $(ECO_HAND) $(ECO_LIST) | awk '$$1 == "connect" { print $$2 }' | sort -u)
eco-paths: $(ECO_LAYOUT).odb
	@for corner in ss ff; do \
	  PATHS_CORNER=$$corner PATHS_LAYOUT=$(ECO_LAYOUT) PATHS_CELLS="$(ECO_SPARES)" BUILD_DIR=$(ECO_BUILD) \
	    RULES_TCL=$(ECO_BASE)/rules.tcl $(PNR_RUN) scripts/eco_paths.tcl > $(ECO_BUILD)/paths.$$corner.log 2>&1 \
	    || { grep 'FAIL' $(ECO_BUILD)/paths.$$corner.log; tail -3 $(ECO_BUILD)/paths.$$corner.log; exit 1; }; \
	  grep '^paths' $(ECO_BUILD)/paths.$$corner.log | sort -k5 -g; \
	done

endif
