# ==============================================================================
# sim.mk : scan shift, four-state reset and lane sweep simulations
# ==============================================================================

SIM_DIR       := $(BUILD)/sim
SIM_THREADS   ?= 4
SIM_TIMEOUT_S ?= 1800
SIM_NETLIST   ?= $(BUILD)/final/$(DESIGN_NAME).v
SCAN_LISTING  ?= $(BUILD)/place/scan_chains.txt

SIM_CELLS  := $(SIM_DIR)/cells
SIM_MACROS  = $(foreach macro,$(MACRO_NAMES),sim/$(macro).v)

.PHONY: scan-sim fourstate-sim lanes-sweep

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# The kit models RVT cells only. The LVT and SLVT cells of the netlist get
# renamed copies, and cells.f lists every model file.
$(SIM_CELLS)/cells.f: scripts/asap7_cell_flavours.py | build
	python3 scripts/asap7_cell_flavours.py $(PLATFORM_DIR)/verilog/stdcell $(SIM_CELLS)

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# $(call sim_list,RUN,FILES): the run's folder and file list, once every file
# is found.
sim_list = mkdir -p $(SIM_DIR)/$(1) && \
	for file in $(2); do test -f $$file || { echo "$(1): $$file is missing"; exit 1; }; done && \
	realpath $(2) > $(SIM_DIR)/$(1)/files.f

# $(call simulate,RUN,TOP,OPTIONS): one run of RUN/files.f, logged to
# RUN/sim.log. A run passes only on exit 0 with a summary line that counts no
# failure, so a crash or a time-out fails.
define simulate
	start=$$EPOCHREALTIME; \
	timeout $(SIM_TIMEOUT_S) poppy sim -f $(SIM_DIR)/$(1)/files.f $(3) --top $(2) --timescale 1ns/1ps \
	    --threads $(SIM_THREADS) --seed 1 > $(SIM_DIR)/$(1)/sim.log 2>&1; \
	status=$$?; \
	awk -v run=$(1) -v status=$$status -v start=$$start -v end=$$EPOCHREALTIME \
	    'BEGIN { printf "%s: exit %d after %.1f s\n", run, status, end - start }'; \
	grep -E '^(chain |[a-z_]+: [0-9]+ samples|pkt_in_ready rose|CHECK FAILED|MISMATCH)' $(SIM_DIR)/$(1)/sim.log; \
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(SIM_DIR)/$(1)/sim.log \
	    || echo "$(1): no summary in $(SIM_DIR)/$(1)/sim.log"; \
	test $$status -eq 0 && grep -qE '^[1-9][0-9]* passed, 0 failed$$' $(SIM_DIR)/$(1)/sim.log
endef

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# Every chain of the routed netlist, with the lengths of the stitched list.
scan-sim: $(SIM_CELLS)/cells.f
	rm -rf $(SIM_DIR)/scan
	@$(call sim_list,scan,$(SIM_MACROS) $(SIM_NETLIST) tests/scan/scan_shift_tb.sv)
	python3 scripts/scan_chain_lengths.py $(SCAN_LISTING) $(SIM_DIR)/scan/chains.hex --chains $(SCAN_CHAINS)
	@$(call simulate,scan,scan_shift_tb,-f $(SIM_CELLS)/cells.f -nospecify +chains=$(SIM_DIR)/scan/chains.hex)

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------

# The RTL runs with the wrapper cell models of sim/, the netlist with the
# kit's. Both runs are made before the result is given.
fourstate-sim: $(SIM_CELLS)/cells.f
	rm -rf $(SIM_DIR)/fourstate_rtl $(SIM_DIR)/fourstate_netlist
	@$(call sim_list,fourstate_rtl,$(RTL_FILES) $(sort $(wildcard sim/*.v)) tests/fourstate/fourstate_tb.sv)
	@$(call sim_list,fourstate_netlist,$(SIM_MACROS) $(SIM_NETLIST) tests/fourstate/fourstate_tb.sv)
	@rtl=0; netlist=0; \
	{ $(call simulate,fourstate_rtl,fourstate_tb,); } || rtl=1; \
	{ $(call simulate,fourstate_netlist,fourstate_tb,-f $(SIM_CELLS)/cells.f -nospecify); } || netlist=1; \
	test $$rtl -eq 0 -a $$netlist -eq 0

# ------------------------------------------------------------------------------
# Lane counts
# ------------------------------------------------------------------------------

# The RTL workload run at LANES = 12, 16, 20 and 24, with its latency table.
lanes-sweep: | build
	tools/lanes_sweep.sh build/lanes_sweep 12 16 20 24
