# ==============================================================================
# spare_figure.mk : spare groups of a layout and their failing case
# ==============================================================================

# Neither target builds a layout. SPARE_DEF names the DEF to judge, the final
# DEF of the 1.125 GHz layout with spare cells by default. The distance limit
# of a cell from its nearest group is in um.
SPARE_DEF            ?= build/spare/final/$(DESIGN_NAME).def
SPARE_LOG             = $(dir $(SPARE_DEF))spare_figure.log
SPARE_CASE_DIR       := build/spare/spare_case
SPARE_CASE_DEF       := $(SPARE_CASE_DIR)/$(DESIGN_NAME).def
export SPARE_DISTANCE_LIMIT ?= 40

OPENROAD ?= openroad
spare_figure = SKE_DEF=$(1) $(OPENROAD) -exit -no_init scripts/spare_figure.tcl

.PHONY: spare-figure spare-figure-case

spare-figure:
	status=0; \
	$(call spare_figure,$(SPARE_DEF)) > $(SPARE_LOG) 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|FIGURE|[0-9]+ passed)' $(SPARE_LOG); \
	exit $$status

# ------------------------------------------------------------------------------
# Failing case
# ------------------------------------------------------------------------------

# The copy without the groups at the X registers must fail the X count and
# still pass the Y count. Apart from the X count it may add only the distance
# failure, since taking the groups away leaves a hole in the grid there.
# Faults that SPARE_DEF already has are left to spare-figure.
spare-figure-case:
	mkdir -p $(SPARE_CASE_DIR)
	python3 tests/cases/spare_figure/spare_case.py $(SPARE_DEF) $(SPARE_CASE_DEF)
	$(call spare_figure,$(SPARE_DEF)) > $(SPARE_CASE_DIR)/source.log 2>&1 || true
	{ $(call spare_figure,$(SPARE_CASE_DEF)) > $(SPARE_CASE_DIR)/case.log 2>&1; test $$? -eq 1; }
	grep -E '^(FAIL|PASS spare_gates)' $(SPARE_CASE_DIR)/case.log
	grep -q '^PASS spare_gates_x ' $(SPARE_CASE_DIR)/source.log \
	    && grep -q '^FAIL spare_gates_x ' $(SPARE_CASE_DIR)/case.log \
	    && grep -q '^PASS spare_gates_y ' $(SPARE_CASE_DIR)/case.log \
	    && diff <({ grep -o '^FAIL \S*' $(SPARE_CASE_DIR)/source.log | grep -v 'spare_distance$$'; echo 'FAIL spare_gates_x'; } | sort) \
	        <(grep -o '^FAIL \S*' $(SPARE_CASE_DIR)/case.log | grep -v 'spare_distance$$' | sort) \
	    && echo "case without the groups at the X registers fails on the X count and passes the Y count, as it must"
