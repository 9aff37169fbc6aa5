# ==============================================================================
# views.mk : abstract, timing models and constraints for the chip
# ==============================================================================

VIEWS_DIR    := build/views
UNDRIVEN_DIR := $(VIEWS_DIR)/undriven

.PHONY: views

views: $(VIEWS_DIR)/done

# ------------------------------------------------------------------------------
# Input stamp
# ------------------------------------------------------------------------------

$(VIEWS_DIR)/inputs.sha: $(ROUTE_DIR)/done $(FINAL_DIR)/done FORCE | build
	$(call stamp,$(foreach type,odb spef v gds,$(FINAL_DIR)/$(DESIGN_NAME).$(type)) $(SDC_FILES) \
	    $(SETTINGS) flow/views.mk flow/views.tcl scripts/views_check.tcl,$(STAGE_SETTINGS))

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# $(call view_session,CORNER,SDC,OUTPUTS,LOG): one session on the routed design.
view_session = VIEW_CORNER=$(1) VIEW_SDC=$(2) FINAL_DIR=$(FINAL_DIR) $(3) \
    $(call lay_out,flow/views.tcl) > $(4) 2>&1 || $(call failed,$(4))

# The timing models are written from a copy of the functional constraints
# without port drivers, because the model adds the clock port's driver to
# every arc. The grep lines fail the stage if the copy still has a driver or
# does not source the undriven common file.
#
# The constraints for the chip keep the drivers. They are written at the slow
# corner, where the port budgets are measured, so that each port's reference
# register is a named pin of this layout.
$(VIEWS_DIR)/done: $(VIEWS_DIR)/inputs.sha
	rm -f $@
	mkdir -p $(UNDRIVEN_DIR)
	sed '/^set_driving_cell/d' constraints/$(DESIGN_NAME)_common.sdc > $(UNDRIVEN_DIR)/$(DESIGN_NAME)_common.sdc
	sed 's|constraints/$(DESIGN_NAME)_common.sdc|$(UNDRIVEN_DIR)/$(DESIGN_NAME)_common.sdc|' \
	    constraints/$(DESIGN_NAME)_func.sdc > $(UNDRIVEN_DIR)/$(DESIGN_NAME)_func.sdc
	! grep -n set_driving_cell $(UNDRIVEN_DIR)/*.sdc
	grep -q '^source $(UNDRIVEN_DIR)/$(DESIGN_NAME)_common.sdc$$' $(UNDRIVEN_DIR)/$(DESIGN_NAME)_func.sdc
	$(call view_session,slow,$(UNDRIVEN_DIR)/$(DESIGN_NAME)_func.sdc, \
	    VIEW_LIB=$(VIEWS_DIR)/$(DESIGN_NAME)_SS.lib VIEW_LEF=$(VIEWS_DIR)/$(DESIGN_NAME).lef,$(VIEWS_DIR)/SS.log)
	$(call view_session,fast,$(UNDRIVEN_DIR)/$(DESIGN_NAME)_func.sdc, \
	    VIEW_LIB=$(VIEWS_DIR)/$(DESIGN_NAME)_FF.lib,$(VIEWS_DIR)/FF.log)
	for mode in func shift; do \
	    $(call view_session,slow,constraints/$(DESIGN_NAME)_$$mode.sdc, \
	        VIEW_CONSTRAINTS=$(VIEWS_DIR)/$(DESIGN_NAME)_$$mode.sdc,$(VIEWS_DIR)/$$mode.log); \
	done
	cp $(foreach type,gds v spef,$(FINAL_DIR)/$(DESIGN_NAME).$(type)) $(VIEWS_DIR)/
	VIEWS_DIR=$(VIEWS_DIR) FINAL_DIR=$(FINAL_DIR) $(OPENROAD) -exit -no_init scripts/views_check.tcl \
	    > $(VIEWS_DIR)/check.log 2>&1 || $(call failed,$(VIEWS_DIR)/check.log)
	grep -E '^(FAIL|[0-9]+ passed)' $(VIEWS_DIR)/check.log
	touch $@
