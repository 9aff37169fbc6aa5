# ==============================================================================
# eco_equiv.mk : ECO netlist against the patched RTL and the release
# ==============================================================================

ECO_EQUIV_DIR := $(ECO_DIR)/equiv
ECO_DIFF_DIR  := $(ECO_DIR)/equiv_diff

# Points that the ECO may change: every bit of gain and phase in both
# corrections
ECO_DIFF_POINTS := u_imbalance\.g_correction\[[01]\]\.u_correction\.(gain|phase)\[([0-9]|1[01])\]\$$_DFFE_PP_:data
ECO_DIFF_COUNT  := 48

eco_job = sed -e "s|@TOP@|$(DESIGN_NAME)|g" -e "s|@LIBRARIES@|$(equiv_lib_list)|" \
              -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" $(1) > $(2)

.PHONY: eco-equiv eco-diff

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

# The proof must find a difference (exit 1), and the points that differ must
# be exactly the expected ones, with every other point proved equal.
eco-diff: $(ECO_ROUTE_DIR)/done
	rm -rf $(ECO_DIFF_DIR)
	mkdir -p $(ECO_DIFF_DIR)
	cp $(FINAL_DIR)/$(DESIGN_NAME).v $(ECO_DIFF_DIR)/release.v
	cp $(ECO_FINAL_DIR)/$(DESIGN_NAME).v $(ECO_DIFF_DIR)/eco.v
	$(call eco_job,tools/eco_diff_job.yaml,$(ECO_DIFF_DIR)/job.yaml)

	root=$$(realpath -e $(ECO_DIR)) && cd $$root && { eqcheck --config equiv_diff/job.yaml > equiv_diff/eqcheck.out 2>&1; \
	    test $$? -eq 1; } || $(call failed,$$root/equiv_diff/eqcheck.out)
	grep -h "Verdict:" $(ECO_DIFF_DIR)/eqcheck.out
	python3 tools/equiv_points.py $(ECO_DIFF_DIR)/report.json '$(ECO_DIFF_POINTS)' $(ECO_DIFF_COUNT) \
	    | tee $(ECO_DIFF_DIR)/points.txt
