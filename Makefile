# ==============================================================================
# Makefile : merbabu_ske from RTL to the placed database
# ==============================================================================

include flow/config.mk
include tools/tools.mk
include tools/equiv.mk
include tools/sim.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

# A grade's RTL and constraints: its entry file of each mode, the bodies that
# both grades share, and the common file that the bodies read.
RTL_FILES   := $(patsubst rtl/%,$(RTL_DIR)/%,$(sort $(wildcard rtl/*.sv)))
SDC_FILES   := $(sort $(foreach mode,func shift,constraints/$(SDC_SET)_$(mode).sdc constraints/$(DESIGN_NAME)_$(mode).body.sdc) \
                   constraints/$(DESIGN_NAME)_common.sdc)
# The Makefile is left out of the stage stamps, so that a new check target
# does not redo the layout. A change to a stage's own recipe needs make clean.
SETTINGS    := flow/config.mk tools/tools.mk $(GRADE_SETTINGS)

SYNTH_DIR     := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR     := $(BUILD)/place
CHECK_DIR     := $(BUILD)/checks

export SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
export FLOORPLAN_DB  = $(FLOORPLAN_DIR)/$(DESIGN_NAME).odb

.DEFAULT_GOAL := synth

.PHONY: synth floorplan place ci-flow test model-check unit-cells layout-check clean FORCE

synth:     $(SYNTH_DIR)/done
floorplan: $(FLOORPLAN_DIR)/done
place:     $(PLACE_DIR)/done
ci-flow:   $(CHECK_DIR)/done

# ------------------------------------------------------------------------------
# Model and bench
# ------------------------------------------------------------------------------

# The cases are regenerated and must equal the committed ones; the check mode
# then applies each burst's coefficients and confirms that they remove its skew.
model-check:
	python3 model/ske_cases.py
	git diff --exit-code --stat -- tests/cases
	python3 model/ske_cases.py --check

test: | build
	$(call simulate_bench,build/bench)

# ------------------------------------------------------------------------------
# Cells by unit
# ------------------------------------------------------------------------------

# Synthesis of its own at the configured LANES, so build/synth is left alone.
unit-cells: | build
	RTL_FILES="$(RTL_FILES)" tools/synth_units.sh build/lanes_sweep/synth

# ------------------------------------------------------------------------------
# Layout checks
# ------------------------------------------------------------------------------

layout-check: $(PLACE_DIR)/done
	mkdir -p $(CHECK_DIR)
	SKE_DEF=$(PLACE_DIR)/$(DESIGN_NAME).def openroad -exit -no_init scripts/layout_check.tcl \
	    | tee $(CHECK_DIR)/layout_check.log
	SKE_DEF=$(PLACE_DIR)/$(DESIGN_NAME).def openroad -exit -no_init scripts/design_figures.tcl \
	    | tee $(CHECK_DIR)/design_figures.log

# ------------------------------------------------------------------------------
# Build folder and input stamps
# ------------------------------------------------------------------------------

# A working copy may link build to a cache folder by hand; a clean checkout
# gets a plain folder.
build:
	mkdir -p build

# A stamp holds the hash of a stage's input files and settings. It is rewritten
# only when that hash changes, so a stage reruns for new content, never for a
# new file date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A failed stage shows the end of its log.
failed = { tail -n 40 $(1); exit 1; }

STAGE_SETTINGS = $(foreach name,DESIGN_NAME LANES NUM_CORES RTL_FILES,$(name)=$($(name)))

$(SYNTH_DIR)/inputs.sha: FORCE | build
	$(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(SETTINGS),$(STAGE_SETTINGS))

$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_DIR)/done FORCE | build
	$(call stamp,$(SYNTH_NETLIST) $(SDC_FILES) $(SETTINGS) flow/setup.tcl \
	    flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/pdn.tcl,$(STAGE_SETTINGS))

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DIR)/done FORCE | build
	$(call stamp,$(FLOORPLAN_DB) $(SDC_FILES) $(SETTINGS) flow/setup.tcl \
	    flow/place.tcl flow/scan_stitch.tcl $(SPARE_FILES),$(STAGE_SETTINGS))

$(CHECK_DIR)/inputs.sha: $(PLACE_DIR)/done FORCE | build
	$(call stamp,$(PLACE_DIR)/$(DESIGN_NAME).odb $(SDC_FILES) $(SETTINGS) \
	    flow/setup.tcl flow/checks.tcl,$(STAGE_SETTINGS))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(SYNTH_DIR)/done: $(SYNTH_DIR)/inputs.sha
	rm -f $@
	$(call synthesize,$(SYNTH_DIR)) > $(SYNTH_DIR)/synth.log 2>&1 || $(call failed,$(SYNTH_DIR)/synth.log)
	touch $@

$(FLOORPLAN_DIR)/done: $(FLOORPLAN_DIR)/inputs.sha
	rm -f $@
	RESULT_DIR=$(FLOORPLAN_DIR) $(call lay_out,flow/floorplan.tcl) > $(FLOORPLAN_DIR)/floorplan.log 2>&1 \
	    || $(call failed,$(FLOORPLAN_DIR)/floorplan.log)
	touch $@

$(PLACE_DIR)/done: $(PLACE_DIR)/inputs.sha
	rm -f $@
	RESULT_DIR=$(PLACE_DIR) $(call lay_out,flow/place.tcl) > $(PLACE_DIR)/place.log 2>&1 \
	    || $(call failed,$(PLACE_DIR)/place.log)
	touch $@

# Both modes' constraints are checked on the placed database.
$(CHECK_DIR)/done: $(CHECK_DIR)/inputs.sha
	rm -f $@
	for mode in func shift; do \
	    CHECK_DB=$(PLACE_DIR)/$(DESIGN_NAME).odb CHECK_MODE=$$mode \
	        $(call lay_out,flow/checks.tcl) > $(CHECK_DIR)/$$mode.log 2>&1 \
	        || $(call failed,$(CHECK_DIR)/$$mode.log); \
	done
	touch $@

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(CHECK_DIR) build/bench

FORCE:

# ------------------------------------------------------------------------------
# Back end
# ------------------------------------------------------------------------------

include flow/backend.mk
include flow/views.mk
include flow/chip_trial.mk
include eco/eco.mk
include eco/layout.mk
include flow/grade.mk
include flow/spare.mk
include flow/spare_figure.mk
include flow/held_slew.mk
include eco/metal.mk
include eco/mend.mk
include tools/metal_equiv.mk

# ------------------------------------------------------------------------------
# Feed points and pictures
# ------------------------------------------------------------------------------

.PHONY: ir-sources-check pictures database-check

IR_CASE := tests/cases/ir_sources

# The moved-point case must fail on its moved point before the sign-off list
# is judged, so that a check that no longer finds faults is noticed.
ir-sources-check: $(FINAL_DIR)/done
	{ python3 scripts/ir_sources_check.py $(IR_CASE)/moved_point.toml $(IR_CASE)/straps.def; test $$? -eq 1; } \
	    | grep '^FAIL feed_points_on_straps .*(22.000, 25.000) off every strap' > /dev/null \
	    && echo "moved-point case fails on its moved point, as it must"
	python3 scripts/ir_sources_check.py $(SIGNOFF_CONFIG) $(FINAL_DIR)/$(DESIGN_NAME).def

# The layout database of release 1.0 stays as it was, byte for byte, with
# the GDS compared without its record dates.
DATABASE_FILES := $(foreach type,odb def v spef gds,$(FINAL_DIR)/$(DESIGN_NAME).$(type))

database-check: $(FINAL_DIR)/done
	python3 scripts/database_hash.py $(DATABASE_FILES) | diff <(grep -v '^#' runs/release_1.0.sha256) - \
	    && echo "database-check: $(words $(DATABASE_FILES)) files equal those of release 1.0"

# Both pictures are rewritten on every call and committed by hand.
pictures: $(FINAL_DIR)/done
	$(KLAYOUT_PYTHON) scripts/floorplan_picture.py $(FINAL_DIR)/$(DESIGN_NAME).def doc/figures/floorplan.png
	SKE_DEF=$(FINAL_DIR)/$(DESIGN_NAME).def SKE_PNG=doc/figures/layout_routed.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init scripts/layout_picture.tcl

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Release 1.5: both metal-only layouts of the mends, each with the 1.4
# layout that it changes and the 1.3 layout below that checked against
# their committed hashes, to GDS and views, then for each the sign-off
# command, one at a time, and the project's own checks of the targets that
# the command does not measure. Every step runs; the target fails if any of
# them failed. SIGNOFF_FLAGS passes --record or --release to the sign-off
# command, SIGNOFF_JOBS its job count.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 8

.PHONY: signoff signoff-14 signoff-earlier
signoff: $(foreach layout,$(MEND_LAYOUTS),$(layout)-synth $(layout)-views-built $(layout)-design)
	status=0; \
	for layout in $(METAL_LAYOUTS) $(MEND_LAYOUTS); do \
	    $(MAKE) --no-print-directory $$layout-base-check || status=1; \
	done; \
	for layout in $(MEND_LAYOUTS); do \
	    signoff run signoff/$(DESIGN_NAME)_$$layout.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	for layout in $(MEND_LAYOUTS); do \
	    $(MAKE) --no-print-directory $$layout-checks || status=1; \
	done; \
	exit $$status

# The sign-offs of both 1.3 layouts and both metal-only layouts of 1.4, and
# the own checks of the latter, as release 1.4 ran them (run r26). The 1.1
# layout is built too, as the 1.3 sign-offs compare their footprint with it,
# and the 1.0.1 layout first, as the 1.1 ECO starts from it.
signoff-14: gds eco-layout $(foreach layout,$(SPARE_LAYOUTS),$(layout)-views-built $(layout)-design) \
         $(foreach layout,$(METAL_LAYOUTS),$(layout)-synth $(layout)-views-built $(layout)-design)
	status=0; \
	for layout in $(METAL_LAYOUTS); do \
	    $(MAKE) --no-print-directory $$layout-base-check || status=1; \
	done; \
	for layout in $(SPARE_LAYOUTS) $(METAL_LAYOUTS); do \
	    signoff run signoff/$(DESIGN_NAME)_$$layout.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	for layout in $(METAL_LAYOUTS); do \
	    $(MAKE) --no-print-directory $$layout-checks || status=1; \
	done; \
	exit $$status

# The sign-offs of the release layout of 1.0.1 and its saturation ECO of
# 1.1, and the own checks of these and of both 1.3 layouts, as release 1.3
# ran them (run r22). Release 1.4 left them out of make signoff, so that it
# stayed within about four hours.
signoff-earlier: gds views-built eco-synth eco-layout eco-views-built eco-design \
         spare-views-built spare-design 1g25_spare-views-built 1g25_spare-design
	status=0; \
	signoff run signoff/$(DESIGN_NAME).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) database-check || status=1; \
	$(MAKE) layout-check || status=1; \
	$(MAKE) ir-sources-check || status=1; \
	SKE_DEF=build/final/$(DESIGN_NAME).def openroad -exit -no_init scripts/design_figures.tcl \
	    > build/final/design_figures.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|FIGURE)" build/final/design_figures.log; \
	cat build/final/clock.rpt | grep -E "^(SS|FF|[0-9]+ passed)"; \
	$(MAKE) equiv || status=1; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) fourstate-sim || status=1; \
	signoff run signoff/$(DESIGN_NAME)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco-views || status=1; \
	$(MAKE) eco-checks || status=1; \
	for layout in $(SPARE_LAYOUTS); do \
	    $(MAKE) $$layout-checks || status=1; \
	done; \
	exit $$status
