# ==============================================================================
# eco.mk : release 1.1 saturation change on a patched copy
# ==============================================================================

ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := eco/saturation_rtl.patch eco/saturation_bench.patch
ECO_INPUTS   = $(sort $(shell find rtl model tb tests/cases sim -type f -not -path '*/__pycache__/*')) design.json

# Byte code stays out of the copies, and numpy keeps to four threads.
ECO_PYTHON  := PYTHONDONTWRITEBYTECODE=1 OMP_NUM_THREADS=4 OPENBLAS_NUM_THREADS=4 python3
ECO_RUNNER  := $(CURDIR)/tools/run_bench.sh

.PHONY: eco-src eco-design eco-model-check eco-test eco-case-old

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

eco-src: $(ECO_SRC)/done

$(ECO_DIR)/src.sha: FORCE | build
	$(call stamp,$(ECO_INPUTS) $(ECO_PATCHES),)

# A hunk that needs fuzz is rejected, and nothing is written for a reject.
$(ECO_SRC)/done: $(ECO_DIR)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb sim design.json $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	touch $@

# The sign-off reads the design from the project's root, so the patched
# copy's description names its files by their path from there, and every
# bench run takes its cases from the copy.
eco-design: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: $(ECO_SRC)/done
	$(ECO_PYTHON) -c 'import json, sys; \
	    root, source, target = sys.argv[1:]; \
	    design = json.load(open(source)); \
	    design["files"] = [root + "/" + name for name in design["files"]]; \
	    bench = design["bench"]; \
	    bench["files"] = [root + "/" + name for name in bench["files"]]; \
	    bench["data"] = [root + "/" + name for name in bench["data"]]; \
	    bench["plusargs"] = [run + " +cases=" + root + "/tests/cases/" for run in bench["plusargs"]]; \
	    design["model"] = root + "/" + design["model"]; \
	    json.dump(design, open(target, "w"), indent=2)' $(ECO_SRC) $(ECO_SRC)/design.json $@

# ------------------------------------------------------------------------------
# Model and cases
# ------------------------------------------------------------------------------

# The generator writes the cases beside its own folder. They are rebuilt in a
# second copy and must equal the patched ones. The listing against the
# repository shows which cases the change touches.
eco-model-check: $(ECO_SRC)/done
	rm -rf $(ECO_DIR)/model
	cp -r $(ECO_SRC) $(ECO_DIR)/model
	$(ECO_PYTHON) $(ECO_DIR)/model/model/ske_cases.py > $(ECO_DIR)/model/generate.log \
	    || $(call failed,$(ECO_DIR)/model/generate.log)
	diff -r $(ECO_SRC)/tests/cases $(ECO_DIR)/model/tests/cases
	diff -rq tests/cases $(ECO_DIR)/model/tests/cases; test $$? -le 1
	$(ECO_PYTHON) $(ECO_SRC)/model/ske_cases.py --check > $(ECO_DIR)/model/check.log \
	    || $(call failed,$(ECO_DIR)/model/check.log)
	grep -E '^(FAIL|check )' $(ECO_DIR)/model/check.log

# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------

# Every run of the patched design.json must pass, counted against its list.
eco-test: $(ECO_SRC)/done
	rm -rf $(ECO_DIR)/bench
	mkdir -p $(ECO_DIR)/bench
	cd $(ECO_SRC) && $(ECO_RUNNER) $(CURDIR)/$(ECO_DIR)/bench | tee $(CURDIR)/$(ECO_DIR)/bench/summary.log
	runs=$$($(ECO_PYTHON) -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(ECO_SRC)/design.json) && \
	grep -qx "$$runs passed, 0 failed" $(ECO_DIR)/bench/summary.log

# The saturation case on the locked 1.0 RTL must fail on the coefficient
# check with -2048 against -2047, so that a case which no longer reaches the
# old limit is noticed. A time-out or a crash fails the target.
eco-case-old: $(ECO_SRC)/done
	rm -rf $(ECO_DIR)/old $(ECO_DIR)/old_bench
	cp -r $(ECO_SRC) $(ECO_DIR)/old
	rm -rf $(ECO_DIR)/old/rtl
	cp -r rtl $(ECO_DIR)/old/rtl
	mkdir -p $(ECO_DIR)/old_bench
	cd $(ECO_DIR)/old && { $(ECO_RUNNER) $(CURDIR)/$(ECO_DIR)/old_bench +test=saturation; test $$? -eq 1; } \
	    | tee $(CURDIR)/$(ECO_DIR)/old_bench/summary.log
	grep -qx '0 passed, 1 failed' $(ECO_DIR)/old_bench/summary.log
	grep -qE '^FAIL  \+test=saturation \(exit 0 after' $(ECO_DIR)/old_bench/summary.log
	grep -E '^  coef_(gain\[0\]|phase\[1\]) -2048, expected -2047$$' $(ECO_DIR)/old_bench/run1.log \
	    | tee $(ECO_DIR)/old_bench/mismatch.log
	test $$(wc -l < $(ECO_DIR)/old_bench/mismatch.log) -eq 2
	grep -E '^BENCH FAIL: coefficients of case saturation burst 0 differ' $(ECO_DIR)/old_bench/run1.log
	@echo "saturation case fails on the 1.0 RTL with -2048 against -2047, as it must"
