# ==============================================================================
# backend.mk : clock tree, routing and GDS stages
# ==============================================================================

CTS_DIR   := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
FINAL_DIR := $(BUILD)/final

OPENROAD       ?= openroad
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

BACKEND_SETTINGS = $(SETTINGS) flow/backend.mk flow/setup.tcl flow/shift_mode.tcl

.PHONY: cts route gds clock-report

cts:   $(CTS_DIR)/done
route: $(ROUTE_DIR)/done
gds:   $(FINAL_DIR)/done

# ------------------------------------------------------------------------------
# Input stamps
# ------------------------------------------------------------------------------

$(CTS_DIR)/inputs.sha: $(PLACE_DIR)/done FORCE | build
	$(call stamp,$(PLACE_DIR)/$(DESIGN_NAME).odb $(SDC_FILES) $(BACKEND_SETTINGS) \
	    flow/cts.tcl scripts/clock_report.tcl,$(STAGE_SETTINGS))

$(ROUTE_DIR)/inputs.sha: $(CTS_DIR)/done FORCE | build
	$(call stamp,$(CTS_DIR)/$(DESIGN_NAME).odb $(SDC_FILES) $(BACKEND_SETTINGS) \
	    flow/route.tcl flow/pin_keepout.tcl flow/abstract.tcl scripts/clock_report.tcl,$(STAGE_SETTINGS))

$(FINAL_DIR)/inputs.sha: $(ROUTE_DIR)/done FORCE | build
	$(call stamp,$(FINAL_DIR)/$(DESIGN_NAME).def $(BACKEND_SETTINGS) flow/gds.py,$(STAGE_SETTINGS))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Clock insertion and skew by region, from the stage's DEF in a fresh timer
# session, against the limits of the specification. After the tree the wires
# are estimates, so a missed limit (exit 3) is reported there and fails only
# after routing.
clock_report = SKE_DEF=$(1) SKE_SPEF=$(2) $(OPENROAD) -exit -no_init scripts/clock_report.tcl

$(CTS_DIR)/done: $(CTS_DIR)/inputs.sha
	rm -f $@
	PLACE_DB=$(PLACE_DIR)/$(DESIGN_NAME).odb RESULT_DIR=$(CTS_DIR) \
	    $(call lay_out,flow/cts.tcl) > $(CTS_DIR)/cts.log 2>&1 || $(call failed,$(CTS_DIR)/cts.log)
	$(call clock_report,$(CTS_DIR)/$(DESIGN_NAME).def,) > $(CTS_DIR)/clock.rpt 2>&1; \
	    status=$$?; test $$status -eq 0 -o $$status -eq 3 || $(call failed,$(CTS_DIR)/clock.rpt)
	touch $@

$(ROUTE_DIR)/done: $(ROUTE_DIR)/inputs.sha
	rm -f $@
	mkdir -p $(FINAL_DIR)
	CTS_DB=$(CTS_DIR)/$(DESIGN_NAME).odb RESULT_DIR=$(ROUTE_DIR) FINAL_DIR=$(FINAL_DIR) \
	    $(call lay_out,flow/route.tcl) > $(ROUTE_DIR)/route.log 2>&1 || $(call failed,$(ROUTE_DIR)/route.log)
	$(call clock_report,$(FINAL_DIR)/$(DESIGN_NAME).def,$(FINAL_DIR)/$(DESIGN_NAME).spef) \
	    > $(FINAL_DIR)/clock.rpt 2>&1 || $(call failed,$(FINAL_DIR)/clock.rpt)
	touch $@

$(FINAL_DIR)/done: $(FINAL_DIR)/inputs.sha
	rm -f $@
	$(KLAYOUT_PYTHON) flow/gds.py $(FINAL_DIR)/$(DESIGN_NAME).def $(FINAL_DIR)/$(DESIGN_NAME).gds \
	    $(FINAL_DIR)/$(DESIGN_NAME).png > $(FINAL_DIR)/gds.log 2>&1 || $(call failed,$(FINAL_DIR)/gds.log)
	touch $@
