# ==============================================================================
# spare.mk : the layouts of release 1.3, with spare cells
# ==============================================================================

# Two layouts of the RTL of release 1.1 on the footprint of the 1.1 layout,
# each with spare cell groups created after global placement
# (flow/spare.tcl): GRADE=spare at the 888.9 ps clk_smp period and
# GRADE=1g25_spare at 800 ps. Each is the stages of the Makefile in a make of
# its own, with its settings file (flow/config_NAME.mk), its build folder
# and its sign-off configuration. The targets of one layout are NAME-place,
# NAME-gds, NAME-views (built and checked), NAME-views-built,
# NAME-views-update, NAME-views-test, NAME-design,
# NAME-checks and NAME-picture.

SPARE_LAYOUTS := spare 1g25_spare

spare_dir_spare          := build/spare
spare_dir_1g25_spare     := build/1g25_spare
# The description each layout starts from: 1.1's, or the grade's with the
# 800 ps period and every bench run at that period.
spare_from_spare         := $(ECO_DIR)/design.json
spare_from_1g25_spare    := $(GRADE_DIR)/design.json
spare_views_spare        := views
spare_views_1g25_spare   := views/1g25
spare_picture_spare      := doc/figures/layout_routed_spare.png
spare_picture_1g25_spare := doc/figures/layout_routed_1g25_spare.png

# $(call spare_targets,NAME)
define spare_targets
.PHONY: $(1)-place $(1)-gds $(1)-views $(1)-views-built $(1)-views-update $(1)-views-test $(1)-design $(1)-checks $(1)-picture

$(1)-place: eco-rtl
	$$(MAKE) --no-print-directory GRADE=$(1) place

$(1)-gds: eco-rtl
	$$(MAKE) --no-print-directory GRADE=$(1) gds

$(1)-views: $(1)-gds
	$$(MAKE) --no-print-directory GRADE=$(1) views

$(1)-views-built: $(1)-gds
	$$(MAKE) --no-print-directory GRADE=$(1) views-built

$(1)-views-update: $(1)-views-built
	$$(MAKE) --no-print-directory GRADE=$(1) views-update

$(1)-views-test: $(1)-views-built
	$$(MAKE) --no-print-directory GRADE=$(1) views-test

# The description of the starting layout, with the flow entry of this one.
$(1)-design: $(spare_dir_$(1))/design.json

$(spare_dir_$(1))/design.json: $(spare_from_$(1))
	mkdir -p $$(@D)
	$$(ECO_PYTHON) -c 'import json, sys; \
	    source, target, config = sys.argv[1:4]; \
	    design = json.load(open(source)); \
	    design["flow"]["config"] = config; \
	    json.dump(design, open(target, "w"), indent=2)' $$< $$@ flow/config_$(1).mk

# The checks of the grade (flow/grade.mk) on this layout: the view check,
# layout check of the placed DEF, feed points on the M9 straps, design
# figures, the clock report by region, equivalence of the placed netlist to
# the RTL of 1.1, scan shift, four-state reset, the chip trial on this
# layout's abstract, and the spare figure of the final DEF. Every one runs;
# the target fails if any failed.
$(1)-checks: $(1)-views-built
	status=0; \
	$$(MAKE) --no-print-directory GRADE=$(1) views || status=1; \
	$$(MAKE) --no-print-directory GRADE=$(1) layout-check || status=1; \
	$$(MAKE) --no-print-directory GRADE=$(1) ir-sources-check || status=1; \
	SKE_DEF=$(spare_dir_$(1))/final/$$(DESIGN_NAME).def $$(OPENROAD) -exit -no_init \
	    scripts/design_figures.tcl > $(spare_dir_$(1))/final/design_figures.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|FIGURE)" $(spare_dir_$(1))/final/design_figures.log; \
	grep -E "^(SS|FF|[0-9]+ passed)" $(spare_dir_$(1))/final/clock.rpt || status=1; \
	$$(MAKE) --no-print-directory GRADE=$(1) equiv || status=1; \
	$$(MAKE) --no-print-directory GRADE=$(1) scan-sim fourstate-sim || status=1; \
	$$(MAKE) --no-print-directory chip-trial CHIP_TRIAL_DIR=$(spare_dir_$(1))/chip_trial \
	    CHIP_TRIAL_LEF=$(spare_dir_$(1))/views/$$(DESIGN_NAME).lef || status=1; \
	$$(MAKE) --no-print-directory spare-figure SPARE_DEF=$(spare_dir_$(1))/final/$$(DESIGN_NAME).def || status=1; \
	exit $$$$status

# The routed picture, rewritten on every call and committed by hand.
$(1)-picture: $(1)-gds
	SKE_DEF=$(spare_dir_$(1))/final/$$(DESIGN_NAME).def SKE_PNG=$(spare_picture_$(1)) QT_QPA_PLATFORM=offscreen \
	    $$(OPENROAD) -exit -no_init scripts/layout_picture.tcl
endef

$(foreach layout,$(SPARE_LAYOUTS),$(eval $(call spare_targets,$(layout))))
