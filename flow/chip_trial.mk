# ==============================================================================
# chip_trial.mk : two abstracts routed on a trial chip
# ==============================================================================

CHIP_TRIAL_LEF     ?= views/merbabu_ske.lef
CHIP_TRIAL_LIB      = $(dir $(CHIP_TRIAL_LEF))$(DESIGN_NAME)_func_SS.lib
CHIP_TRIAL_DIR     ?= build/chip_trial
CHIP_TRIAL_CASE    := tests/cases/chip_trial
CHIP_TRIAL_THREADS := 4
CHIP_TRIAL_TIMEOUT := 900
CHIP_TRIAL_TEST    := build/chip_trial_test

.PHONY: chip-trial chip-trial-test

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# $(call chip_trial_run,FOLDER,LEF): one router session, with its exit status
# and run time in milliseconds in FOLDER/exit. A failed or timed-out session
# is judged by the summary, not here.
define chip_trial_run
	rm -rf $(1)
	mkdir -p $(1)
	start=$$(date +%s%N); \
	CHIP_TRIAL_DIR=$(1) CHIP_TRIAL_LEF=$(2) CHIP_TRIAL_LIB=$(CHIP_TRIAL_LIB) \
	    CHIP_TRIAL_NETLIST=$(CHIP_TRIAL_CASE)/chip_trial.v CHIP_TRIAL_THREADS=$(CHIP_TRIAL_THREADS) \
	    timeout $(CHIP_TRIAL_TIMEOUT) $(call lay_out,flow/chip_trial.tcl) > $(1)/chip_trial.log 2>&1; \
	echo "$$? $$(( ($$(date +%s%N) - start) / 1000000 ))" > $(1)/exit

endef

chip_trial_summary = tclsh flow/chip_trial_summary.tcl $(1) $(2) $(CHIP_TRIAL_TIMEOUT)

chip-trial: | build
	test -f $(CHIP_TRIAL_LEF)
	$(call chip_trial_run,$(CHIP_TRIAL_DIR),$(CHIP_TRIAL_LEF))
	$(call chip_trial_summary,$(CHIP_TRIAL_DIR),$(CHIP_TRIAL_LEF))

# ------------------------------------------------------------------------------
# Check on spoiled inputs
# ------------------------------------------------------------------------------

# The queries must fail on a routed trial with an open bus bit, a scan wire in
# the north channel and a short, all of which pass on the trial as routed.
# The summary must fail with the router's no-access error on an abstract
# whose north pins are buried in its obstruction.
chip-trial-test: | build
	$(call chip_trial_run,$(CHIP_TRIAL_TEST)/routed,$(CHIP_TRIAL_LEF))
	for item in pins channel violations; do \
	    grep -q "^PASS $$item " $(CHIP_TRIAL_TEST)/routed/chip_trial.rpt || { echo "$$item fails as routed"; exit 1; }; \
	done
	mkdir -p $(CHIP_TRIAL_TEST)/spoiled
	CHIP_TRIAL_DB=$(CHIP_TRIAL_TEST)/routed/chip_trial.odb CHIP_TRIAL_DIR=$(CHIP_TRIAL_TEST)/spoiled \
	    $(call lay_out,flow/chip_trial_spoil.tcl) > $(CHIP_TRIAL_TEST)/spoiled/spoil.log 2>&1
	grep -q '^FAIL pins .*first {r0_tap_data\[100\]}' $(CHIP_TRIAL_TEST)/spoiled/chip_trial.rpt
	grep -q '^FAIL channel .*first scan_en ' $(CHIP_TRIAL_TEST)/spoiled/chip_trial.rpt
	grep -q '^FAIL violations ' $(CHIP_TRIAL_TEST)/spoiled/chip_trial.rpt
	sed -f $(CHIP_TRIAL_CASE)/pins_buried.sed views/$(DESIGN_NAME).lef > $(CHIP_TRIAL_TEST)/$(DESIGN_NAME)_buried.lef
	! cmp -s views/$(DESIGN_NAME).lef $(CHIP_TRIAL_TEST)/$(DESIGN_NAME)_buried.lef
	$(call chip_trial_run,$(CHIP_TRIAL_TEST)/buried,$(CHIP_TRIAL_TEST)/$(DESIGN_NAME)_buried.lef)
	! $(call chip_trial_summary,$(CHIP_TRIAL_TEST)/buried,$(CHIP_TRIAL_TEST)/$(DESIGN_NAME)_buried.lef) \
	    > $(CHIP_TRIAL_TEST)/buried/summary.log
	grep -q '^FAIL messages .*DRT-0073' $(CHIP_TRIAL_TEST)/buried/summary.log
	@echo "chip-trial-test: the queries failed on the spoiled trial and the summary on buried pins"
