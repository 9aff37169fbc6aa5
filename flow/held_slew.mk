# ==============================================================================
# held_slew.mk : slew of the nets held by case analysis
# ==============================================================================

# Neither target builds a layout. HELD_SLEW_DEF and HELD_SLEW_SPEF name a
# routed layout, the final one of the 1.125 GHz layout with spare cells by
# default, and SDC_SET the constraints it is timed with. The logs and the
# slew of every load pin go to HELD_SLEW_DIR, by mode.
HELD_SLEW_DEF       ?= build/spare/final/$(DESIGN_NAME).def
HELD_SLEW_SPEF      ?= $(basename $(HELD_SLEW_DEF)).spef
HELD_SLEW_DIR       ?= $(patsubst %/,%,$(dir $(HELD_SLEW_DEF)))
HELD_SLEW_MODES     := func shift
HELD_SLEW_CASE_DIR  ?= $(HELD_SLEW_DIR)/held_slew_case

OPENROAD ?= openroad

# $(call held_slew,MODE,OUTPUT[,LIMIT]): one mode into OUTPUT.log and
# OUTPUT.rpt, against the library's limit or LIMIT (ps) if lower.
held_slew = SKE_DEF=$(HELD_SLEW_DEF) SKE_SPEF=$(HELD_SLEW_SPEF) SKE_SDC=constraints/$(SDC_SET)_$(1).sdc \
    HELD_SLEW_REPORT=$(2).rpt HELD_SLEW_LIMIT=$(3) QT_QPA_PLATFORM=offscreen \
    $(OPENROAD) -exit -no_init scripts/held_slew.tcl > $(2).log 2>&1

.PHONY: held-slew held-slew-case

held-slew:
	mkdir -p $(HELD_SLEW_DIR)
	status=0; \
	for mode in $(HELD_SLEW_MODES); do \
	    echo "$$mode mode"; \
	    $(call held_slew,$$mode,$(HELD_SLEW_DIR)/held_slew_$$mode) || status=1; \
	    grep -E '^(PASS|FAIL|FIGURE|[0-9]+ passed)' $(HELD_SLEW_DIR)/held_slew_$$mode.log || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Failing case
# ------------------------------------------------------------------------------

# The functional mode twice, at the library's limit and with the limit
# lowered to HELD_SLEW_CASE_LIMIT (ps) by a max transition on the design.
# The case must fail on exactly the load pins whose slew in the first run
# exceeds that limit, while its held nets and their report still pass.
# Faults of the layout itself are left to held-slew. 150 ps lies below the
# worst held slew of the layouts of release 1.3, on the scan_en tree.
HELD_SLEW_CASE_LIMIT ?= 150

held-slew-case:
	mkdir -p $(HELD_SLEW_CASE_DIR)
	$(call held_slew,func,$(HELD_SLEW_CASE_DIR)/source) || true
	{ $(call held_slew,func,$(HELD_SLEW_CASE_DIR)/case,$(HELD_SLEW_CASE_LIMIT)); test $$? -eq 1; }
	grep -E '^(PASS|FAIL|FIGURE|[0-9]+ passed)' $(HELD_SLEW_CASE_DIR)/case.log
	over=$$(awk -v limit=$(HELD_SLEW_CASE_LIMIT) 'NR > 1 && $$4 > limit' $(HELD_SLEW_CASE_DIR)/source.rpt | wc -l); \
	failed=$$(awk 'NR > 1 && $$6 < 0' $(HELD_SLEW_CASE_DIR)/case.rpt | wc -l); \
	grep -q '^PASS held_slew_report ' $(HELD_SLEW_CASE_DIR)/source.log \
	    && grep -q '^PASS held_nets ' $(HELD_SLEW_CASE_DIR)/case.log \
	    && grep -q '^PASS held_slew_report ' $(HELD_SLEW_CASE_DIR)/case.log \
	    && grep -q '^FAIL held_slew_' $(HELD_SLEW_CASE_DIR)/case.log \
	    && test $$over -gt 0 -a $$over -eq $$failed \
	    && echo "case at $(HELD_SLEW_CASE_LIMIT) ps fails on the $$failed load pins above it, as it must"
