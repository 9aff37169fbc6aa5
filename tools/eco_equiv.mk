# ==============================================================================
# eco_equiv.mk : ECO netlist against the patched RTL and the release
# ==============================================================================

ECO_EQUIV_DIR := $(ECO_DIR)/equiv
ECO_DIFF_DIR  := $(ECO_DIR)/equiv_diff
ECO_CASE_DIR  := $(ECO_DIR)/equiv_diff_case

# Points that the ECO may change: every bit of gain and phase in both
# corrections
ECO_DIFF_POINTS := u_imbalance\.g_correction\[[01]\]\.u_correction\.(gain|phase)\[([0-9]|1[01])\]\$$_DFFE_PP_:data
ECO_DIFF_COUNT  := 48

# Register whose data gate the negative case changes
ECO_CASE_REGISTER := u_imbalance.g_correction[0].u_correction.difference[22]$$_DFF_P_

eco_job = sed -e "s|@TOP@|$(DESIGN_NAME)|g" -e "s|@LIBRARIES@|$(equiv_lib_list)|" \
              -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" $(1) > $(2)

.PHONY: eco-equiv eco-diff eco-diff-case

# ------------------------------------------------------------------------------
# ECO netlist against the patched RTL
# ------------------------------------------------------------------------------

# The job of equiv, run in build/eco, where equiv/ and synth/stages are the
# ECO's own folders.
eco-equiv: $(ECO_ROUTE_DIR)/done $(PATCHED_SYNTH_DIR)/done
	rm -rf $(ECO_EQUIV_DIR)
	mkdir -p $(ECO_EQUIV_DIR)
	test -f $(PATCHED_SYNTH_DIR)/stages/hints.lec || { echo "eco-equiv: $(PATCHED_SYNTH_DIR)/stages is missing"; exit 1; }

	gatesyn ref --top $(DESIGN_NAME) -G LANES=$(LANES) --threads $(EQUIV_THREADS) \
	    $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(ECO_EQUIV_DIR)/reference.findings -o $(ECO_EQUIV_DIR)/reference.v $(PATCHED_RTL_FILES) \
	    > $(ECO_EQUIV_DIR)/reference.log 2>&1 || $(call failed,$(ECO_EQUIV_DIR)/reference.log)
	python3 tools/drop_outputs.py $(ECO_FINAL_DIR)/$(DESIGN_NAME).v $(ECO_EQUIV_DIR)/$(DESIGN_NAME).v scan_out
	$(call eco_job,tools/equiv_job.yaml,$(ECO_EQUIV_DIR)/job.yaml)

	root=$$(realpath -e $(ECO_DIR)) && cd $$root && eqcheck --config equiv/job.yaml > equiv/eqcheck.out 2>&1 \
	    || $(call failed,$$root/equiv/eqcheck.out)
	grep -h "Verdict: EQUIVALENT" $(ECO_EQUIV_DIR)/eqcheck.out

# ------------------------------------------------------------------------------
# Release netlist against the ECO netlist
# ------------------------------------------------------------------------------

# $(call eco_diff_job,INPUTS,RESULTS): job file in RESULTS, both below build/eco
eco_diff_job = sed -e "s|@INPUTS@|$(1)|g" -e "s|@RESULTS@|$(2)|g" tools/eco_diff_job.yaml \
                   | $(call eco_job,-,$(ECO_DIR)/$(2)/job.yaml)

# $(call eco_diff_run,RESULTS): one job, where exit 0 and 1 are verdicts
eco_diff_run = root=$$(realpath -e $(ECO_DIR)) && cd $$root && { eqcheck --config $(1)/job.yaml > $(1)/eqcheck.out 2>&1; \
                   test $$? -le 1; } || $(call failed,$$root/$(1)/eqcheck.out)

# $(call eco_diff_steps,FOLDER): both runs on FOLDER/release.v and FOLDER/eco.v
# below build/eco.
#
# A single run that finds the expected differences may stop before it has
# decided every other point, so the proof is split. In rest the data pins of
# the expected points are cut to one new input in both netlists, and every
# point must be proved equal. In points the netlists are compared as they
# are, and each expected point, and no other, must differ with a whole trace.
define eco_diff_steps
	mkdir -p $(ECO_DIR)/$(1)/rest $(ECO_DIR)/$(1)/points
	python3 tools/cut_points.py '$(ECO_DIFF_POINTS)' $(ECO_DIFF_COUNT) \
	    $(ECO_DIR)/$(1)/release.v $(ECO_DIR)/$(1)/rest/release.v $(ECO_DIR)/$(1)/eco.v $(ECO_DIR)/$(1)/rest/eco.v \
	    > $(ECO_DIR)/$(1)/rest/cut.txt
	$(call eco_diff_job,$(1)/rest,$(1)/rest)
	$(call eco_diff_job,$(1),$(1)/points)

	$(call eco_diff_run,$(1)/rest)
	$(call eco_diff_run,$(1)/points)
	grep -h "Verdict:" $(ECO_DIR)/$(1)/rest/eqcheck.out $(ECO_DIR)/$(1)/points/eqcheck.out
endef

# $(call eco_diff_judge,FOLDER): the verdict on both runs
eco_diff_judge = python3 tools/equiv_points.py $(ECO_DIR)/$(1)/rest/cut.txt $(ECO_DIR)/$(1)/rest/report.json \
                     $(ECO_DIR)/$(1)/points/report.json '$(ECO_DIFF_POINTS)' $(ECO_DIFF_COUNT)

eco-diff: $(ECO_ROUTE_DIR)/done eco-diff-case
	rm -rf $(ECO_DIFF_DIR)
	mkdir -p $(ECO_DIFF_DIR)
	cp $(FINAL_DIR)/$(DESIGN_NAME).v $(ECO_DIFF_DIR)/release.v
	cp $(ECO_FINAL_DIR)/$(DESIGN_NAME).v $(ECO_DIFF_DIR)/eco.v
	$(call eco_diff_steps,equiv_diff)
	$(call eco_diff_judge,equiv_diff) | tee $(ECO_DIFF_DIR)/points.txt

# The case changes the data gate of one register beside the corrections, so
# the comparison must fail on that register before the real netlists are
# judged.
eco-diff-case: $(ECO_ROUTE_DIR)/done
	rm -rf $(ECO_CASE_DIR)
	mkdir -p $(ECO_CASE_DIR)
	cp $(FINAL_DIR)/$(DESIGN_NAME).v $(ECO_CASE_DIR)/release.v
	python3 tools/change_gate.py $(ECO_FINAL_DIR)/$(DESIGN_NAME).v $(ECO_CASE_DIR)/eco.v '$(ECO_CASE_REGISTER)'
	$(call eco_diff_steps,equiv_diff_case)
	{ $(call eco_diff_judge,equiv_diff_case); test $$? -eq 1; } > $(ECO_CASE_DIR)/points.txt
	grep -F 'FAIL rest: $(ECO_CASE_REGISTER):data differs outside the points set aside' $(ECO_CASE_DIR)/points.txt \
	    || { cat $(ECO_CASE_DIR)/points.txt; exit 1; }
	@echo "changed-gate case fails on its changed register, as it must"
