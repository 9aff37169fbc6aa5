# ==============================================================================
# spare_figure.mk : spare groups of a layout and their failing cases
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

.PHONY: spare-figure spare-figure-case spare-figure-metal-case

spare-figure:
	status=0; \
	$(call spare_figure,$(SPARE_DEF)) > $(SPARE_LOG) 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|FIGURE|USED|[0-9]+ passed)' $(SPARE_LOG); \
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

# ------------------------------------------------------------------------------
# Failing cases of a metal-only change
# ------------------------------------------------------------------------------

# Two copies of SPARE_METAL_DEF, the final DEF after the metal-only change of
# the 1.125 GHz layout by default: one used AND3 with an input back on its
# tie, and one free INV that drives an input of a used spare. Each must fail
# exactly the checks that SPARE_METAL_DEF fails plus its own, which is
# spare_used_inputs and spare_outputs_open in turn.
SPARE_METAL_DEF      ?= build/metal/patched/$(DESIGN_NAME).def
SPARE_METAL_CASE_DIR ?= build/metal/spare_case
spare_metal_faults   := used_tie:spare_used_inputs free_output:spare_outputs_open

spare-figure-metal-case:
	mkdir -p $(SPARE_METAL_CASE_DIR)
	$(call spare_figure,$(SPARE_METAL_DEF)) > $(SPARE_METAL_CASE_DIR)/source.log 2>&1 || true
	grep -q '^FIGURE spare_cells_used [1-9]' $(SPARE_METAL_CASE_DIR)/source.log
	for entry in $(spare_metal_faults); do \
	    fault=$${entry%%:*}; check=$${entry#*:}; \
	    python3 tests/cases/spare_figure/metal_case.py $(SPARE_METAL_DEF) \
	        $(SPARE_METAL_CASE_DIR)/$$fault.def --fault $$fault || exit 1; \
	    { $(call spare_figure,$(SPARE_METAL_CASE_DIR)/$$fault.def) > $(SPARE_METAL_CASE_DIR)/$$fault.log 2>&1; \
	        test $$? -eq 1; } || exit 1; \
	    grep '^FAIL' $(SPARE_METAL_CASE_DIR)/$$fault.log; \
	    diff <({ grep -o '^FAIL \S*' $(SPARE_METAL_CASE_DIR)/source.log; echo "FAIL $$check"; } | sort) \
	        <(grep -o '^FAIL \S*' $(SPARE_METAL_CASE_DIR)/$$fault.log | sort) || exit 1; \
	    echo "case $$fault fails on $$check alone, as it must"; \
	done
