# ==============================================================================
# views.mk : abstract, timing models and constraints for the chip
# ==============================================================================

VIEWS_DIR      := $(BUILD)/views
COMMITTED_DIR  := $(VIEWS_COMMITTED)
VIEW_MODES     := func shift
VIEW_CORNERS   := SS FF
VIEW_FROM      ?= $(FINAL_DIR)
MODEL_TIMER    := tools/model_timer.tcl

# Wire ends and vias of other nets that the view check allows in the pin
# channels of the abstract. Such a wire lies in the end-of-line keep-out of
# the chip's wire on that pin, which neither the block's router nor the DRC
# of the block sees. The release layout of 1.0 keeps one wire of
# tap_data[724] beside the end of tap_data[577], 4 wire ends and vias, and its
# database may not change (release 1.0.1), so its views are allowed those 4.
# The ECO of release 1.1 moves that wire, and every other layout, the
# 1.25 GHz grade's too, is held to none.
VIEW_INTRUDERS_MAX ?= $(if $(filter build/final,$(VIEW_FROM)),4,0)

UNDRIVEN_DIR    = $(VIEWS_DIR)/undriven
PORT_TIMING_DIR = $(VIEWS_DIR)/port_timing
COMMITTED_VIEWS = $(DESIGN_NAME).lef \
    $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(DESIGN_NAME)_$(mode)_$(corner).lib))

session_corner_SS := slow
session_corner_FF := fast

.PHONY: views views-built views-update

# views builds the views and checks them; views-built only builds them, so
# that make signoff can sign off every layout and run each view check as a
# step of its own, whose failure fails the target without hiding the others.
views: $(VIEWS_DIR)/checked
views-built: $(VIEWS_DIR)/done

# ------------------------------------------------------------------------------
# Input stamp
# ------------------------------------------------------------------------------

$(VIEWS_DIR)/inputs.sha: $(VIEW_FROM)/done FORCE | build
	$(call stamp,$(foreach type,odb def spef v gds,$(VIEW_FROM)/$(DESIGN_NAME).$(type)) $(SDC_FILES) \
	    $(SETTINGS) $(MODEL_TIMER) flow/views.mk flow/views.tcl flow/abstract.tcl scripts/port_timing.tcl scripts/views_check.tcl,$(STAGE_SETTINGS) VIEW_INTRUDERS_MAX=$(VIEW_INTRUDERS_MAX))

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

# $(call view_session,CORNER,SDC,OUTPUTS,LOG): one router session on the
# routed design.
view_session = VIEW_CORNER=$(1) VIEW_SDC=$(2) FINAL_DIR=$(VIEW_FROM) $(3) \
    $(call lay_out,flow/views.tcl) > $(4) 2>&1 || $(call failed,$(4))

# $(call model_session,MODE,CORNER): a mode's timing model at one corner.
define model_session
	$(call view_session,$(session_corner_$(2)),$(UNDRIVEN_DIR)/$(SDC_SET)_$(1).sdc, \
	    VIEW_LIB=$(VIEWS_DIR)/$(DESIGN_NAME)_$(1)_$(2).lib VIEW_TIMER=$(MODEL_TIMER),$(VIEWS_DIR)/$(1)_$(2).log)

endef

# $(call sdc_session,MODE): a mode's constraints, written out flat.
define sdc_session
	$(call view_session,slow,constraints/$(SDC_SET)_$(1).sdc, \
	    VIEW_CONSTRAINTS=$(VIEWS_DIR)/$(DESIGN_NAME)_$(1).sdc,$(VIEWS_DIR)/$(1)_sdc.log)

endef

# $(call port_timing,MODE,CORNER,ROLE,INPUTS): port slacks of the routed
# design (flat) or of its model (model), one timer session each.
define port_timing
	PORT_CORNER=$(2) PORT_SDC=$(UNDRIVEN_DIR)/$(SDC_SET)_$(1).sdc PORT_NETLIST=$(VIEWS_DIR)/$(DESIGN_NAME).v \
	    PORT_OUT=$(PORT_TIMING_DIR)/$(3)_$(1)_$(2).txt $(4) $(OPENROAD) -threads $(NUM_CORES) -exit -no_init \
	    scripts/port_timing.tcl > $(PORT_TIMING_DIR)/$(3)_$(1)_$(2).log 2>&1 \
	    || $(call failed,$(PORT_TIMING_DIR)/$(3)_$(1)_$(2).log)

endef

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The timing models are written from copies of the grade's constraints
# without port drivers, because the model adds the clock port's driver to
# every arc. Each copy reads the copies of the files that it sources.
# Their sessions take the router's timer settings from $(MODEL_TIMER).
#
# The constraints for the chip keep the drivers. They are written at the slow
# corner, where the port budgets are measured, so that each port's reference
# register is a named pin of this layout. write_sdc expands every sourced file
# and procedure into plain commands, and the grep line fails the stage if one
# still reads a file.
#
# Each view is then compared with the routed design, its port timing in a
# flat timer session of each mode and corner, and checked by the next stage.
$(VIEWS_DIR)/done: $(VIEWS_DIR)/inputs.sha
	rm -f $@
	mkdir -p $(UNDRIVEN_DIR) $(PORT_TIMING_DIR)
	for file in $(SDC_FILES); do \
	    sed -e '/^set_driving_cell/d' -e 's|^source constraints/|source $(UNDRIVEN_DIR)/|' $$file \
	        > $(UNDRIVEN_DIR)/$$(basename $$file) || exit 1; \
	done
	! grep -n -E 'set_driving_cell|^source constraints/' $(UNDRIVEN_DIR)/*.sdc
	$(foreach mode,$(VIEW_MODES),grep -q '^source $(UNDRIVEN_DIR)/' $(UNDRIVEN_DIR)/$(SDC_SET)_$(mode).sdc;)
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call model_session,$(mode),$(corner))))
	$(call view_session,slow,$(UNDRIVEN_DIR)/$(SDC_SET)_func.sdc, \
	    VIEW_LEF=$(VIEWS_DIR)/$(DESIGN_NAME).lef,$(VIEWS_DIR)/lef.log)
	$(foreach mode,$(VIEW_MODES),$(call sdc_session,$(mode)))
	! grep -n -E '^\s*source\b|^[^#]*(/opt/|\.sdc\b|\.tcl\b|::env)' $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc)
	cp $(foreach type,gds v spef,$(VIEW_FROM)/$(DESIGN_NAME).$(type)) $(VIEWS_DIR)/
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
	    $(call port_timing,$(mode),$(corner),flat,PORT_DEF=$(VIEW_FROM)/$(DESIGN_NAME).def PORT_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME).spef) \
	    $(call port_timing,$(mode),$(corner),model,PORT_MODEL=$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode)_$(corner).lib PORT_LEF=$(VIEWS_DIR)/$(DESIGN_NAME).lef)))
	touch $@

# The view check of the built views; its stamp stands only while it passes.
$(VIEWS_DIR)/checked: $(VIEWS_DIR)/done
	rm -f $@
	VIEWS_DIR=$(VIEWS_DIR) FINAL_DIR=$(VIEW_FROM) VIEW_MODES="$(VIEW_MODES)" VIEW_INTRUDERS_MAX=$(VIEW_INTRUDERS_MAX) $(OPENROAD) -exit -no_init scripts/views_check.tcl \
	    > $(VIEWS_DIR)/check.log 2>&1 || $(call failed,$(VIEWS_DIR)/check.log)
	grep -E '^(FAIL|[0-9]+ passed)' $(VIEWS_DIR)/check.log
	touch $@

# The view check alone, on views already built (VIEWS_DIR, VIEW_FROM).
.PHONY: views-check
views-check:
	VIEWS_DIR=$(VIEWS_DIR) FINAL_DIR=$(VIEW_FROM) VIEW_MODES="$(VIEW_MODES)" VIEW_INTRUDERS_MAX=$(VIEW_INTRUDERS_MAX) $(OPENROAD) -exit -no_init scripts/views_check.tcl \
	    > $(VIEWS_DIR)/check_only.log 2>&1 || $(call failed,$(VIEWS_DIR)/check_only.log)
	grep -E '^(FAIL|[0-9]+ passed)' $(VIEWS_DIR)/check_only.log

# ------------------------------------------------------------------------------
# Committed views
# ------------------------------------------------------------------------------

# The abstract and the timing models are kept under views/ for the chip. The
# sign-off's rebuilt check holds them to the ones built here, so they are
# copied after every change of the layout.
views-update: $(VIEWS_DIR)/done
	mkdir -p $(COMMITTED_DIR)
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(COMMITTED_DIR)/
	cd $(COMMITTED_DIR) && ls $(COMMITTED_VIEWS)

# ------------------------------------------------------------------------------
# Check on broken views
# ------------------------------------------------------------------------------

# Copies of the built views are broken by the edits of one test case, and the
# check must then fail with exactly the failures that the case lists.
BAD_VIEWS_DIR = $(VIEWS_DIR)/bad
BAD_CASE     := tests/cases/views_bad

.PHONY: views-test

views-test: $(VIEWS_DIR)/done
	rm -rf $(BAD_VIEWS_DIR)
	mkdir -p $(BAD_VIEWS_DIR)/port_timing
	ln -s $(abspath $(wildcard $(addprefix $(VIEWS_DIR)/,*.lef *.lib *.sdc *.v))) $(BAD_VIEWS_DIR)/
	ln -s $(abspath $(wildcard $(PORT_TIMING_DIR)/*.txt)) $(BAD_VIEWS_DIR)/port_timing/
	grep -v '^#' $(BAD_CASE)/edits.txt | while read edit file; do \
	    source=$(VIEWS_DIR)/$$file; \
	    if [ ! -L $(BAD_VIEWS_DIR)/$$file ]; then \
	        source=$(BAD_VIEWS_DIR)/$$file.before; \
	        mv $(BAD_VIEWS_DIR)/$$file $$source; \
	    fi; \
	    rm -f $(BAD_VIEWS_DIR)/$$file; \
	    sed -f $(BAD_CASE)/$$edit $$source > $(BAD_VIEWS_DIR)/$$file; \
	    ! cmp -s $$source $(BAD_VIEWS_DIR)/$$file || { echo "$$edit left $$file unchanged"; exit 1; }; \
	done
	VIEWS_DIR=$(BAD_VIEWS_DIR) FINAL_DIR=$(VIEW_FROM) VIEW_MODES="$(VIEW_MODES)" VIEW_INTRUDERS_MAX=$(VIEW_INTRUDERS_MAX) $(OPENROAD) -exit -no_init \
	    scripts/views_check.tcl > $(BAD_VIEWS_DIR)/check.log 2>&1; test $$? -eq 1 || $(call failed,$(BAD_VIEWS_DIR)/check.log)
	grep '^FAIL' $(BAD_VIEWS_DIR)/check.log | cut -c6-39 | sed 's/ *$$//' \
	    | diff <(grep -v '^#' $(BAD_CASE)/failures.txt) -
	@echo "views-test: the check failed on exactly the broken views"
