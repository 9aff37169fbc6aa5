# ==============================================================================
# metal.mk : release 1.4 coefficient hold, metal-only on both 1.3 layouts
# ==============================================================================

# The change stands as patches on the copy of release 1.1: the RTL, model and
# bench patches of eco/, applied by make to copies of their own, so that the
# 1.3 layouts, which read the 1.1 copy, never see them. Each 1.3 layout is
# then changed in metal alone (flow/metal.tcl) into a build folder of its own,
# GRADE=metal at 888.9 ps and GRADE=1g25_metal at 800 ps. The targets of one
# layout are NAME-synth, NAME-base-check, NAME-layout, NAME-views,
# NAME-views-built, NAME-views-update, NAME-design, NAME-checks and
# NAME-picture.

HOLD_DIR         := build/hold
HOLD_RTL_DIR     := $(HOLD_DIR)/rtl
HOLD_SRC         := $(HOLD_DIR)/src
HOLD_RTL_PATCHES := eco/saturation_rtl.patch eco/hold_rtl.patch
HOLD_PATCHES     := eco/saturation_rtl.patch eco/saturation_bench.patch eco/hold_rtl.patch \
                    eco/hold_model.patch eco/hold_bench.patch
METAL_LAYOUTS    := metal 1g25_metal

.PHONY: hold-rtl hold-src hold-design hold-model-check hold-test

# ------------------------------------------------------------------------------
# Patched copies
# ------------------------------------------------------------------------------

# A hunk that needs fuzz is rejected, and nothing is written for a reject.
hold-rtl: $(HOLD_RTL_DIR)/done

$(HOLD_RTL_DIR)/inputs.sha: FORCE | build
	$(call stamp,$(sort $(wildcard rtl/*.sv)) $(HOLD_RTL_PATCHES),)

$(HOLD_RTL_DIR)/done: $(HOLD_RTL_DIR)/inputs.sha
	rm -f $@ $(HOLD_RTL_DIR)/*.sv
	cp rtl/*.sv $(HOLD_RTL_DIR)/
	for patch in $(HOLD_RTL_PATCHES); do \
	    patch -d $(HOLD_DIR) -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	touch $@

hold-src: $(HOLD_SRC)/done

$(HOLD_DIR)/src.sha: FORCE | build
	$(call stamp,$(ECO_INPUTS) $(HOLD_PATCHES),)

$(HOLD_SRC)/done: $(HOLD_DIR)/src.sha
	rm -rf $(HOLD_SRC)
	mkdir -p $(HOLD_SRC)/tests
	cp -r rtl model tb sim design.json $(HOLD_SRC)/
	cp -r tests/cases $(HOLD_SRC)/tests/
	find $(HOLD_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(HOLD_PATCHES); do \
	    patch -d $(HOLD_SRC) -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	touch $@

# The description names the copy's files by their path from the project's
# root, as the 1.1 copy's does.
hold-design: $(HOLD_DIR)/design.json

$(HOLD_DIR)/design.json: $(HOLD_SRC)/done
	$(ECO_PYTHON) -c 'import json, sys; \
	    root, source, target = sys.argv[1:]; \
	    design = json.load(open(source)); \
	    design["files"] = [root + "/" + name for name in design["files"]]; \
	    bench = design["bench"]; \
	    bench["files"] = [root + "/" + name for name in bench["files"]]; \
	    bench["data"] = [root + "/" + name for name in bench["data"]]; \
	    bench["plusargs"] = [run + " +cases=" + root + "/tests/cases/" for run in bench["plusargs"]]; \
	    design["model"] = root + "/" + design["model"]; \
	    json.dump(design, open(target, "w"), indent=2)' $(HOLD_SRC) $(HOLD_SRC)/design.json $@

# ------------------------------------------------------------------------------
# Model and bench
# ------------------------------------------------------------------------------

# The cases are rebuilt in a second copy and must equal the patched ones.
hold-model-check: $(HOLD_SRC)/done
	rm -rf $(HOLD_DIR)/model
	cp -r $(HOLD_SRC) $(HOLD_DIR)/model
	$(ECO_PYTHON) $(HOLD_DIR)/model/model/ske_cases.py > $(HOLD_DIR)/model/generate.log \
	    || $(call failed,$(HOLD_DIR)/model/generate.log)
	diff -r $(HOLD_SRC)/tests/cases $(HOLD_DIR)/model/tests/cases
	$(ECO_PYTHON) $(HOLD_SRC)/model/ske_cases.py --check > $(HOLD_DIR)/model/check.log \
	    || $(call failed,$(HOLD_DIR)/model/check.log)
	grep -E '^(FAIL|check )' $(HOLD_DIR)/model/check.log

hold-test: $(HOLD_SRC)/done
	rm -rf $(HOLD_DIR)/bench
	mkdir -p $(HOLD_DIR)/bench
	cd $(HOLD_SRC) && $(ECO_RUNNER) $(CURDIR)/$(HOLD_DIR)/bench | tee $(CURDIR)/$(HOLD_DIR)/bench/summary.log

# ------------------------------------------------------------------------------
# Metal stages of one layout (GRADE=metal or GRADE=1g25_metal)
# ------------------------------------------------------------------------------

ifneq ($(METAL_BASE),)

METAL_PATCH_DIR    := $(BUILD)/patch
METAL_FINAL_DIR    := $(BUILD)/patched
METAL_BASE_STAGE   ?= final
METAL_BASE_RELEASE ?= 1.3
METAL_SCRIPT       ?= flow/metal.tcl
METAL_BASE_FILES   := $(foreach type,odb def v spef gds,$(METAL_BASE)/$(METAL_BASE_STAGE)/$(DESIGN_NAME).$(type))
METAL_SETTINGS    = METAL_LAYERS=$(METAL_LAYERS) METAL_BUFFER_SPAN=$(METAL_BUFFER_SPAN)

.PHONY: patch-base-check patch-route patch-layout

# The released base layers: the base database as built by this checkout must
# equal the one released, byte for byte, with the GDS compared without its
# record dates.
define metal_base_check
	python3 scripts/database_hash.py $(METAL_BASE_FILES) | diff <(grep -v '^#' $(METAL_BASE_HASHES)) - \
	    && echo "$(METAL_BASE): $(words $(METAL_BASE_FILES)) files equal those of release $(METAL_BASE_RELEASE)"
endef

patch-base-check:
	$(metal_base_check)

patch-route:  $(METAL_PATCH_DIR)/done
patch-layout: $(METAL_FINAL_DIR)/done

$(METAL_PATCH_DIR)/inputs.sha: FORCE | build
	@for file in $(METAL_BASE_FILES); do test -f $$file || { echo "metal: $$file is missing"; exit 1; }; done
	$(call stamp,$(METAL_BASE_FILES) $(METAL_BASE_HASHES) $(SDC_FILES) flow/setup.tcl $(METAL_SCRIPT) flow/metal_route.tcl \
	    scripts/def_splice.py $(SETTINGS),$(STAGE_SETTINGS) $(METAL_SETTINGS))

$(METAL_FINAL_DIR)/inputs.sha: $(METAL_PATCH_DIR)/done FORCE | build
	$(call stamp,$(METAL_PATCH_DIR)/patched.odb $(METAL_PATCH_DIR)/patch_nets.def $(SDC_FILES) flow/setup.tcl flow/shift_mode.tcl \
	    flow/metal_final.tcl flow/gds.py scripts/clock_report.tcl $(SETTINGS),$(STAGE_SETTINGS))

# The netlist is patched on the released database, and the patch's nets are
# routed in a session where every other net's wiring is held. Their routed
# entries are taken from that session's DEF, and the final stage encodes
# them into the patched database.
$(METAL_PATCH_DIR)/done: $(METAL_PATCH_DIR)/inputs.sha
	rm -f $@
	$(metal_base_check)
	mkdir -p $(METAL_FINAL_DIR)
	BASE_DB=$(METAL_BASE)/$(METAL_BASE_STAGE)/$(DESIGN_NAME).odb \
	    BASE_SPEF=$(METAL_BASE)/$(METAL_BASE_STAGE)/$(DESIGN_NAME).spef RESULT_DIR=$(METAL_PATCH_DIR) \
	    $(call lay_out,$(METAL_SCRIPT)) > $(METAL_PATCH_DIR)/metal.log 2>&1 || $(call failed,$(METAL_PATCH_DIR)/metal.log)
	RESULT_DIR=$(METAL_PATCH_DIR) $(call lay_out,flow/metal_route.tcl) > $(METAL_PATCH_DIR)/route.log 2>&1 \
	    || $(call failed,$(METAL_PATCH_DIR)/route.log)
	python3 scripts/def_splice.py --nets-only $(METAL_PATCH_DIR)/patched.def $(METAL_PATCH_DIR)/patch_routed.def \
	    $(METAL_PATCH_DIR)/patch_nets.txt $(METAL_PATCH_DIR)/patch_nets.def
	touch $@

$(METAL_FINAL_DIR)/done: $(METAL_FINAL_DIR)/inputs.sha
	rm -f $@
	RESULT_DIR=$(METAL_PATCH_DIR) FINAL_DIR=$(METAL_FINAL_DIR) $(call lay_out,flow/metal_final.tcl) \
	    > $(METAL_FINAL_DIR)/final.log 2>&1 || $(call failed,$(METAL_FINAL_DIR)/final.log)
	$(call clock_report,$(METAL_FINAL_DIR)/$(DESIGN_NAME).def,$(METAL_FINAL_DIR)/$(DESIGN_NAME).spef) \
	    > $(METAL_FINAL_DIR)/clock.rpt 2>&1 || $(call failed,$(METAL_FINAL_DIR)/clock.rpt)
	$(KLAYOUT_PYTHON) flow/gds.py $(METAL_FINAL_DIR)/$(DESIGN_NAME).def $(METAL_FINAL_DIR)/$(DESIGN_NAME).gds \
	    $(METAL_FINAL_DIR)/$(DESIGN_NAME).png > $(METAL_FINAL_DIR)/gds.log 2>&1 || $(call failed,$(METAL_FINAL_DIR)/gds.log)
	touch $@

endif

# ------------------------------------------------------------------------------
# Targets of each metal layout
# ------------------------------------------------------------------------------

metal_dir_metal           := build/metal
metal_dir_1g25_metal      := build/1g25_metal
metal_period_metal        := 0.8889
metal_period_1g25_metal   := 0.800
metal_sdc_metal           := merbabu_ske
metal_sdc_1g25_metal      := merbabu_ske_1g25
metal_picture_metal       := doc/figures/layout_routed_metal.png
metal_picture_1g25_metal  := doc/figures/layout_routed_1g25_metal.png
metal_rtl_metal           := hold-rtl
metal_rtl_1g25_metal      := hold-rtl
metal_source_metal        := $(HOLD_DIR)/design.json
metal_source_1g25_metal   := $(HOLD_DIR)/design.json
metal_base_metal          := spare-gds
metal_base_1g25_metal     := 1g25_spare-gds
metal_scan_metal          := build/spare/place/scan_chains.txt
metal_scan_1g25_metal     := build/1g25_spare/place/scan_chains.txt
metal_names_metal         := build/metal/patch/spares_used.rpt
metal_names_1g25_metal    := build/1g25_metal/patch/spares_used.rpt
metal_renames_metal       :=
metal_renames_1g25_metal  :=

# $(call metal_targets,NAME)
define metal_targets
.PHONY: $(1)-synth $(1)-base-check $(1)-layout $(1)-views $(1)-views-built $(1)-views-update $(1)-design \
        $(1)-checks $(1)-picture

# The patched RTL synthesized with the layout's own settings, for the
# sign-off's equivalence check and the own proof's hints.
$(1)-synth: $(metal_rtl_$(1))
	$$(MAKE) --no-print-directory GRADE=$(1) synth

$(1)-base-check:
	$$(MAKE) --no-print-directory GRADE=$(1) patch-base-check

$(1)-layout: $(metal_base_$(1))
	$$(MAKE) --no-print-directory GRADE=$(1) patch-layout

$(1)-views: $(1)-layout
	$$(MAKE) --no-print-directory GRADE=$(1) views VIEW_FROM=$(metal_dir_$(1))/patched

$(1)-views-built: $(1)-layout
	$$(MAKE) --no-print-directory GRADE=$(1) views-built VIEW_FROM=$(metal_dir_$(1))/patched

$(1)-views-update: $(1)-views-built
	$$(MAKE) --no-print-directory GRADE=$(1) views-update VIEW_FROM=$(metal_dir_$(1))/patched

# The description of the layout's release with its clk_smp period, every
# bench run at that period, and its flow entry.
$(1)-design: $(metal_dir_$(1))/design.json

$(metal_dir_$(1))/design.json: $(metal_source_$(1))
	mkdir -p $$(@D)
	$$(ECO_PYTHON) -c 'import json, sys; \
	    source, target, period, config, sdc = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4], sys.argv[5]; \
	    design = json.load(open(source)); \
	    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_smp"]; \
	    assert len(clocks) == 1, "one clk_smp clock expected"; \
	    clocks[0]["period_ns"] = clocks[0]["target_ns"] = period; \
	    bench = design["bench"]; \
	    assert not any("+period_ns" in run for run in bench["plusargs"]), "a run sets its own period"; \
	    suffix = "" if period == 0.8889 else " +period_ns=%.3f" % period; \
	    bench["plusargs"] = [run + suffix for run in bench["plusargs"]]; \
	    design["flow"]["config"] = config; \
	    design["flow"]["sdc"] = [sdc]; \
	    json.dump(design, open(target, "w"), indent=2)' $$< $$@ $(metal_period_$(1)) flow/config_$(1).mk \
	    constraints/$(metal_sdc_$(1))_func.sdc

# The own checks of the metal layout: the view check, the layout check of
# the final DEF (utilization up to the routed window), the feed points, the
# design figures, the clock report by region with the new sinks, the final
# netlist equal to the patched RTL (with the used spare flip-flops named as
# their registers, so that the proof pairs them), the 1.3 netlist against it
# differing
# only where the change must, scan shift through the base's chains, the
# four-state reset reading CONTROL, the chip trial on this layout's
# abstract, the spare figure with the spares used and free and its failing
# cases, and the slew of every net held by case analysis with its failing
# case. Every one runs; the target fails if any failed.
$(1)-checks: $(1)-views-built $(1)-design
	mkdir -p $(metal_dir_$(1))/checks
	status=0; \
	$$(MAKE) --no-print-directory GRADE=$(1) views VIEW_FROM=$(metal_dir_$(1))/patched || status=1; \
	SKE_DEF=$(metal_dir_$(1))/patched/$$(DESIGN_NAME).def SKE_UTIL_MAX=56 $$(OPENROAD) -exit -no_init \
	    scripts/layout_check.tcl | tee $(metal_dir_$(1))/checks/layout_check.log || status=1; \
	python3 scripts/ir_sources_check.py signoff/$$(DESIGN_NAME)_$(1).toml \
	    $(metal_dir_$(1))/patched/$$(DESIGN_NAME).def || status=1; \
	SKE_DEF=$(metal_dir_$(1))/patched/$$(DESIGN_NAME).def $$(OPENROAD) -exit -no_init scripts/design_figures.tcl \
	    > $(metal_dir_$(1))/checks/design_figures.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|FIGURE)" $(metal_dir_$(1))/checks/design_figures.log; \
	grep -E "^(SS|FF|[0-9]+ passed)" $(metal_dir_$(1))/patched/clock.rpt || status=1; \
	python3 scripts/name_spares.py $(metal_names_$(1)) $(metal_dir_$(1))/patched/$$(DESIGN_NAME).v \
	    $(metal_dir_$(1))/patched/$$(DESIGN_NAME)_named.v $(metal_renames_$(1)) || status=1; \
	$$(MAKE) --no-print-directory GRADE=$(1) equiv EQUIV_NETLIST=$(metal_dir_$(1))/patched/$$(DESIGN_NAME)_named.v \
	    EQUIV_STAGE=$(metal_dir_$(1))/patched/done || status=1; \
	$$(MAKE) --no-print-directory GRADE=$(1) metal-diff-case metal-diff || status=1; \
	$$(MAKE) --no-print-directory GRADE=$(1) scan-sim fourstate-sim SIM_DIR=$(metal_dir_$(1))/sim \
	    SIM_NETLIST=$(metal_dir_$(1))/patched/$$(DESIGN_NAME).v \
	    SCAN_LISTING=$(metal_scan_$(1)) || status=1; \
	$$(MAKE) --no-print-directory chip-trial CHIP_TRIAL_DIR=$(metal_dir_$(1))/chip_trial \
	    CHIP_TRIAL_LEF=$(metal_dir_$(1))/views/$$(DESIGN_NAME).lef || status=1; \
	$$(MAKE) --no-print-directory spare-figure SPARE_DEF=$(metal_dir_$(1))/patched/$$(DESIGN_NAME).def || status=1; \
	$$(MAKE) --no-print-directory spare-figure-metal-case SPARE_METAL_DEF=$(metal_dir_$(1))/patched/$$(DESIGN_NAME).def \
	    SPARE_METAL_CASE_DIR=$(metal_dir_$(1))/spare_case || status=1; \
	$$(MAKE) --no-print-directory GRADE=$(1) held-slew held-slew-case \
	    HELD_SLEW_DEF=$(metal_dir_$(1))/patched/$$(DESIGN_NAME).def HELD_SLEW_DIR=$(metal_dir_$(1))/held_slew || status=1; \
	exit $$$$status

# The routed picture, rewritten on every call and committed by hand.
$(1)-picture: $(1)-layout
	SKE_DEF=$(metal_dir_$(1))/patched/$$(DESIGN_NAME).def SKE_PNG=$(metal_picture_$(1)) QT_QPA_PLATFORM=offscreen \
	    $$(OPENROAD) -exit -no_init scripts/layout_picture.tcl
endef

$(foreach layout,$(METAL_LAYOUTS),$(eval $(call metal_targets,$(layout))))
