# ==============================================================================
# grade.mk : the 1.25 GHz grade, built beside the 1.125 GHz layouts
# ==============================================================================

# The grade's stages are those of the Makefile, run in a make of their own
# with GRADE=1g25, which reads flow/config_1g25.mk: the RTL of release 1.1,
# the grade's constraints, the outline of 1.1 and build/1g25 as build folder.
GRADE_DIR    := build/1g25
GRADE_CONFIG := signoff/merbabu_ske_1g25.toml
GRADE_PERIOD := 0.800
grade_make    = $(MAKE) --no-print-directory GRADE=1g25

.PHONY: grade-place grade-gds grade-views grade-views-update grade-views-test grade-design grade-checks

# The RTL copy of release 1.1 comes from the ECO's patch step.
grade-place: eco-rtl
	$(grade_make) place

grade-gds: eco-rtl
	$(grade_make) gds

grade-views: grade-gds
	$(grade_make) views

grade-views-update: grade-views
	$(grade_make) views-update

grade-views-test: grade-views
	$(grade_make) views-test

# ------------------------------------------------------------------------------
# Design description
# ------------------------------------------------------------------------------

# The description of release 1.1 (the ECO's patched copy), with the clk_smp
# period of the grade, and every bench run at that period (+period_ns), so
# that the crossings and the resets, which stand in ns, run at the grade's
# clock ratio. Its flow entry names the grade's settings and constraints.
grade-design: $(GRADE_DIR)/design.json

$(GRADE_DIR)/design.json: $(ECO_DIR)/design.json
	mkdir -p $(@D)
	$(ECO_PYTHON) -c 'import json, sys; \
	    source, target, period = sys.argv[1], sys.argv[2], float(sys.argv[3]); \
	    design = json.load(open(source)); \
	    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_smp"]; \
	    assert len(clocks) == 1, "one clk_smp clock expected"; \
	    clocks[0]["period_ns"] = clocks[0]["target_ns"] = period; \
	    bench = design["bench"]; \
	    assert not any("+period_ns" in run for run in bench["plusargs"]), "a run sets its own period"; \
	    bench["plusargs"] = [run + " +period_ns=%.3f" % period for run in bench["plusargs"]]; \
	    design["flow"]["config"] = "flow/config_1g25.mk"; \
	    design["flow"]["sdc"] = ["constraints/merbabu_ske_1g25_func.sdc"]; \
	    json.dump(design, open(target, "w"), indent=2)' $< $@ $(GRADE_PERIOD)

# ------------------------------------------------------------------------------
# Own checks of the grade's layout
# ------------------------------------------------------------------------------

# The checks of the release layout, on the grade's placed and final DEF and
# its netlist: layout check of the placed DEF (outline, pins, utilization
# window of 50 to 54%, scan), feed points on the M9 straps, design figures
# (gated share, SLVT share, enable depth), the clock report, equivalence of
# the placed netlist to the RTL of 1.1, scan shift, four-state reset, and the
# chip trial on the grade's committed abstract. Every one runs; the target
# fails if any failed.
grade-checks: grade-views
	status=0; \
	$(grade_make) layout-check || status=1; \
	$(grade_make) ir-sources-check || status=1; \
	SKE_DEF=$(GRADE_DIR)/final/$(DESIGN_NAME).def $(OPENROAD) -exit -no_init \
	    scripts/design_figures.tcl > $(GRADE_DIR)/final/design_figures.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|FIGURE)" $(GRADE_DIR)/final/design_figures.log; \
	grep -E "^(SS|FF|[0-9]+ passed)" $(GRADE_DIR)/final/clock.rpt || status=1; \
	$(grade_make) equiv || status=1; \
	$(grade_make) scan-sim fourstate-sim || status=1; \
	$(MAKE) chip-trial CHIP_TRIAL_DIR=$(GRADE_DIR)/chip_trial CHIP_TRIAL_LEF=views/1g25/$(DESIGN_NAME).lef || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# The routed picture of the grade, rewritten on every call and committed by
# hand.
.PHONY: grade-picture

grade-picture: grade-gds
	SKE_DEF=$(GRADE_DIR)/final/$(DESIGN_NAME).def SKE_PNG=doc/figures/layout_routed_1g25.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init scripts/layout_picture.tcl
