# ==============================================================================
# layout.mk : saturation ECO on the routed block
# ==============================================================================

ECO_DIR           := build/eco
ECO_PATCH         := eco/saturation_rtl.patch
PATCHED_RTL_DIR   := $(ECO_DIR)/rtl
PATCHED_RTL_FILES := $(patsubst rtl/%,$(PATCHED_RTL_DIR)/%,$(RTL_FILES))
PATCHED_SYNTH_DIR := $(ECO_DIR)/synth
ECO_ROUTE_DIR     := $(ECO_DIR)/route
ECO_FINAL_DIR     := $(ECO_DIR)/final

# The base is the release layout. It is read and never rebuilt from here, so
# the ECO stage checks that it exists instead of depending on its stage.
ECO_BASE_DB       := $(FINAL_DIR)/$(DESIGN_NAME).odb
ECO_BASE_SPEF     := $(FINAL_DIR)/$(DESIGN_NAME).spef
ECO_BASE_DEF      := $(FINAL_DIR)/$(DESIGN_NAME).def

.PHONY: eco-rtl eco-synth eco-route eco-layout

eco-rtl:    $(PATCHED_RTL_DIR)/done
eco-synth:  $(PATCHED_SYNTH_DIR)/done
eco-route:  $(ECO_ROUTE_DIR)/done
eco-layout: $(ECO_FINAL_DIR)/done

# ------------------------------------------------------------------------------
# Input stamps
# ------------------------------------------------------------------------------

$(PATCHED_RTL_DIR)/inputs.sha: FORCE | build
	$(call stamp,$(RTL_FILES) $(ECO_PATCH),)

$(PATCHED_SYNTH_DIR)/inputs.sha: $(PATCHED_RTL_DIR)/done FORCE | build
	$(call stamp,$(PATCHED_RTL_FILES) $(SDC_FILES) tools/synth.tcl $(SETTINGS),$(STAGE_SETTINGS))

$(ECO_ROUTE_DIR)/inputs.sha: FORCE | build
	@test -f $(ECO_BASE_DB) -a -f $(ECO_BASE_SPEF) -a -f $(ECO_BASE_DEF) || { echo "eco: the release layout is missing, make gds builds it"; exit 1; }
	$(call stamp,$(ECO_BASE_DB) $(ECO_BASE_SPEF) $(ECO_BASE_DEF) $(SDC_FILES) $(BACKEND_SETTINGS) flow/eco.tcl \
	    flow/abstract.tcl,$(STAGE_SETTINGS))

$(ECO_FINAL_DIR)/inputs.sha: $(ECO_ROUTE_DIR)/done FORCE | build
	$(call stamp,$(ECO_FINAL_DIR)/$(DESIGN_NAME).def $(BACKEND_SETTINGS) flow/gds.py,$(STAGE_SETTINGS))

# ------------------------------------------------------------------------------
# Patched RTL and its synthesis
# ------------------------------------------------------------------------------

# The copy is patched in place, so a patch that no longer applies stops here.
$(PATCHED_RTL_DIR)/done: $(PATCHED_RTL_DIR)/inputs.sha
	rm -f $@ $(PATCHED_RTL_DIR)/*.sv
	cp $(RTL_FILES) $(PATCHED_RTL_DIR)/
	patch --batch --forward --no-backup-if-mismatch -p1 -d $(ECO_DIR) < $(ECO_PATCH)
	touch $@

# Same script and settings as the base synthesis, on the patched copy. The
# file list is private, so the stamps before it keep the project's own.
$(PATCHED_SYNTH_DIR)/done: private RTL_FILES := $(PATCHED_RTL_FILES)
$(PATCHED_SYNTH_DIR)/done: $(PATCHED_SYNTH_DIR)/inputs.sha
	rm -f $@
	$(call synthesize,$(PATCHED_SYNTH_DIR)) > $(PATCHED_SYNTH_DIR)/synth.log 2>&1 || $(call failed,$(PATCHED_SYNTH_DIR)/synth.log)
	touch $@

# ------------------------------------------------------------------------------
# ECO on the routed database
# ------------------------------------------------------------------------------

$(ECO_ROUTE_DIR)/done: $(ECO_ROUTE_DIR)/inputs.sha
	rm -f $@
	mkdir -p $(ECO_FINAL_DIR)
	BASE_DB=$(ECO_BASE_DB) BASE_SPEF=$(ECO_BASE_SPEF) BASE_DEF=$(ECO_BASE_DEF) RESULT_DIR=$(ECO_ROUTE_DIR) FINAL_DIR=$(ECO_FINAL_DIR) \
	    $(call lay_out,flow/eco.tcl) > $(ECO_ROUTE_DIR)/eco.log 2>&1 || $(call failed,$(ECO_ROUTE_DIR)/eco.log)
	$(call clock_report,$(ECO_FINAL_DIR)/$(DESIGN_NAME).def,$(ECO_FINAL_DIR)/$(DESIGN_NAME).spef) \
	    > $(ECO_FINAL_DIR)/clock.rpt 2>&1 || $(call failed,$(ECO_FINAL_DIR)/clock.rpt)
	touch $@

$(ECO_FINAL_DIR)/done: $(ECO_FINAL_DIR)/inputs.sha
	rm -f $@
	$(KLAYOUT_PYTHON) flow/gds.py $(ECO_FINAL_DIR)/$(DESIGN_NAME).def $(ECO_FINAL_DIR)/$(DESIGN_NAME).gds \
	    $(ECO_FINAL_DIR)/$(DESIGN_NAME).png > $(ECO_FINAL_DIR)/gds.log 2>&1 || $(call failed,$(ECO_FINAL_DIR)/gds.log)
	touch $@

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

include tools/eco_equiv.mk

# ------------------------------------------------------------------------------
# Views of the ECO layout
# ------------------------------------------------------------------------------

# The same view steps and check as for the release layout, into a folder of
# their own. The committed views follow the ECO layout from release 1.1.
ECO_VIEWS_DIR := $(ECO_DIR)/views

.PHONY: eco-views eco-views-built eco-views-test eco-views-update

eco-views: $(ECO_FINAL_DIR)/done
	$(MAKE) views VIEWS_DIR=$(ECO_VIEWS_DIR) VIEW_FROM=$(ECO_FINAL_DIR)

eco-views-built: $(ECO_FINAL_DIR)/done
	$(MAKE) views-built VIEWS_DIR=$(ECO_VIEWS_DIR) VIEW_FROM=$(ECO_FINAL_DIR)

eco-views-test: eco-views
	$(MAKE) views-test VIEWS_DIR=$(ECO_VIEWS_DIR) VIEW_FROM=$(ECO_FINAL_DIR)

eco-views-update: eco-views
	$(MAKE) views-update VIEWS_DIR=$(ECO_VIEWS_DIR) VIEW_FROM=$(ECO_FINAL_DIR)

# ------------------------------------------------------------------------------
# Own checks of the ECO layout
# ------------------------------------------------------------------------------

# The checks of the release layout, run on the ECO's placed and final DEF and
# on its netlist, each into a folder of its own. Every one runs; the target
# fails if any failed. The ECO's placed DEF holds the clock tree and the
# repair buffers of the routed release, so its utilization is held to the
# routed window, up to 56 %, where the release's placement is held to 54 %.
ECO_CHECK_DIR := $(ECO_DIR)/checks

.PHONY: eco-checks

eco-checks: $(ECO_FINAL_DIR)/done $(ECO_DIR)/design.json
	mkdir -p $(ECO_CHECK_DIR)
	status=0; \
	SKE_DEF=$(ECO_ROUTE_DIR)/eco_place.def SKE_UTIL_MAX=56 $(OPENROAD) -exit -no_init scripts/layout_check.tcl \
	    | tee $(ECO_CHECK_DIR)/layout_check.log || status=1; \
	python3 scripts/ir_sources_check.py signoff/$(DESIGN_NAME)_eco.toml $(ECO_FINAL_DIR)/$(DESIGN_NAME).def || status=1; \
	SKE_DEF=$(ECO_FINAL_DIR)/$(DESIGN_NAME).def $(OPENROAD) -exit -no_init scripts/design_figures.tcl \
	    > $(ECO_CHECK_DIR)/design_figures.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|FIGURE)" $(ECO_CHECK_DIR)/design_figures.log; \
	grep -E "^(SS|FF|[0-9]+ passed)" $(ECO_FINAL_DIR)/clock.rpt || status=1; \
	$(MAKE) eco-equiv eco-diff || status=1; \
	$(MAKE) scan-sim fourstate-sim SIM_DIR=$(ECO_DIR)/sim SIM_NETLIST=$(ECO_FINAL_DIR)/$(DESIGN_NAME).v \
	    RTL_FILES="$(PATCHED_RTL_FILES)" || status=1; \
	$(MAKE) chip-trial CHIP_TRIAL_DIR=$(ECO_DIR)/chip_trial || status=1; \
	exit $$status
