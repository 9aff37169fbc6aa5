# ==============================================================================
# mend.mk : release 1.5 stream and strobe mends, metal-only
# ==============================================================================

# The mends stand as patches on the copy of release 1.4, applied by make to
# copies of their own, so that the 1.4 layouts never see them. Each 1.4
# layout is then changed in metal alone (flow/mend.tcl) into a build folder
# of its own, GRADE=mend at 888.9 ps and GRADE=1g25_mend at 800 ps, with the
# targets of eco/metal.mk.

MEND_DIR         := build/mend
MEND_RTL_DIR     := $(MEND_DIR)/rtl
MEND_SRC         := $(MEND_DIR)/src
MEND_RTL_PATCHES := $(HOLD_RTL_PATCHES) eco/mend_rtl.patch
MEND_PATCHES     := $(HOLD_PATCHES) eco/mend_rtl.patch eco/mend_bench.patch
MEND_LAYOUTS     := mend 1g25_mend

# The two cases of the mends, which the runs of rst_smp and memories
# include, and which must fail on the 1.4 RTL
MEND_OLD_RUNS    := +test=reset_sweep +test=strobe_disabled

.PHONY: mend-rtl mend-src mend-design mend-test mend-case-old

# ------------------------------------------------------------------------------
# Patched copies
# ------------------------------------------------------------------------------

mend-rtl: $(MEND_RTL_DIR)/done

$(MEND_RTL_DIR)/inputs.sha: FORCE | build
	$(call stamp,$(sort $(wildcard rtl/*.sv)) $(MEND_RTL_PATCHES),)

$(MEND_RTL_DIR)/done: $(MEND_RTL_DIR)/inputs.sha
	rm -f $@ $(MEND_RTL_DIR)/*.sv
	cp rtl/*.sv $(MEND_RTL_DIR)/
	for patch in $(MEND_RTL_PATCHES); do \
	    patch -d $(MEND_DIR) -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	touch $@

mend-src: $(MEND_SRC)/done

$(MEND_DIR)/src.sha: FORCE | build
	$(call stamp,$(ECO_INPUTS) $(MEND_PATCHES),)

$(MEND_SRC)/done: $(MEND_DIR)/src.sha
	rm -rf $(MEND_SRC)
	mkdir -p $(MEND_SRC)/tests
	cp -r rtl model tb sim design.json $(MEND_SRC)/
	cp -r tests/cases $(MEND_SRC)/tests/
	find $(MEND_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(MEND_PATCHES); do \
	    patch -d $(MEND_SRC) -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	touch $@

mend-design: $(MEND_DIR)/design.json

$(MEND_DIR)/design.json: $(MEND_SRC)/done
	$(ECO_PYTHON) -c 'import json, sys; \
	    root, source, target = sys.argv[1:]; \
	    design = json.load(open(source)); \
	    design["files"] = [root + "/" + name for name in design["files"]]; \
	    bench = design["bench"]; \
	    bench["files"] = [root + "/" + name for name in bench["files"]]; \
	    bench["data"] = [root + "/" + name for name in bench["data"]]; \
	    bench["plusargs"] = [run + " +cases=" + root + "/tests/cases/" for run in bench["plusargs"]]; \
	    design["model"] = root + "/" + design["model"]; \
	    json.dump(design, open(target, "w"), indent=2)' $(MEND_SRC) $(MEND_SRC)/design.json $@

# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------

# Every run of the patched design.json must pass, counted against its list.
mend-test: $(MEND_SRC)/done
	rm -rf $(MEND_DIR)/bench
	mkdir -p $(MEND_DIR)/bench
	cd $(MEND_SRC) && $(ECO_RUNNER) $(CURDIR)/$(MEND_DIR)/bench | tee $(CURDIR)/$(MEND_DIR)/bench/summary.log
	runs=$$($(ECO_PYTHON) -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(MEND_SRC)/design.json) && \
	grep -qx "$$runs passed, 0 failed" $(MEND_DIR)/bench/summary.log

# Both cases on the 1.4 RTL must fail on their own checks, so that a case
# which no longer reaches its fault is noticed. A time-out or a crash fails
# the target.
mend-case-old: $(MEND_SRC)/done hold-rtl
	rm -rf $(MEND_DIR)/old $(MEND_DIR)/old_bench
	cp -r $(MEND_SRC) $(MEND_DIR)/old
	rm -f $(MEND_DIR)/old/rtl/*.sv
	cp $(HOLD_RTL_DIR)/*.sv $(MEND_DIR)/old/rtl/
	mkdir -p $(MEND_DIR)/old_bench
	cd $(MEND_DIR)/old && { $(ECO_RUNNER) $(CURDIR)/$(MEND_DIR)/old_bench $(MEND_OLD_RUNS); test $$? -eq 1; } \
	    | tee $(CURDIR)/$(MEND_DIR)/old_bench/summary.log
	grep -qx '0 passed, 2 failed' $(MEND_DIR)/old_bench/summary.log
	grep -E '^BENCH FAIL: pkt_in_ready 0, pkt_out_valid 1 after clk_mgmt edge 2 of a reset' $(MEND_DIR)/old_bench/run1.log
	grep -E '^BENCH FAIL: slot_start held high: READ_MEM not answered' $(MEND_DIR)/old_bench/run2.log
	@echo "both cases of the mends fail on the 1.4 RTL, as they must"

# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------

metal_dir_mend           := build/mend_metal
metal_dir_1g25_mend      := build/1g25_mend_metal
metal_period_mend        := 0.8889
metal_period_1g25_mend   := 0.800
metal_sdc_mend           := merbabu_ske
metal_sdc_1g25_mend      := merbabu_ske_1g25
metal_picture_mend       := doc/figures/layout_routed_mend.png
metal_picture_1g25_mend  := doc/figures/layout_routed_1g25_mend.png
metal_rtl_mend           := mend-rtl
metal_rtl_1g25_mend      := mend-rtl
metal_source_mend        := $(MEND_DIR)/design.json
metal_source_1g25_mend   := $(MEND_DIR)/design.json
metal_base_mend          := metal-layout
metal_base_1g25_mend     := 1g25_metal-layout
metal_scan_mend          := build/spare/place/scan_chains.txt
metal_scan_1g25_mend     := build/1g25_spare/place/scan_chains.txt
metal_names_mend         := build/metal/patch/spares_used.rpt
metal_names_1g25_mend    := build/1g25_metal/patch/spares_used.rpt
metal_renames_mend       := 'u_packet.pkt_out_valid$$$$_DFFE_PP_=u_packet.out_valid$$$$_DFFE_PP_'
metal_renames_1g25_mend  := 'u_packet.pkt_out_valid$$$$_DFFE_PP_=u_packet.out_valid$$$$_DFFE_PP_'

$(foreach layout,$(MEND_LAYOUTS),$(eval $(call metal_targets,$(layout))))
