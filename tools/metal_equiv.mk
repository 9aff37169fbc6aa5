# ==============================================================================
# metal_equiv.mk : base netlist against the metal-only netlist
# ==============================================================================

METAL_DIFF_DIR      := $(BUILD)/equiv_diff
METAL_CASE_DIR      := $(BUILD)/equiv_diff_case
METAL_BASE_NETLIST   = $(METAL_BASE)/$(METAL_BASE_STAGE)/$(DESIGN_NAME).v
METAL_NETLIST        = $(BUILD)/patched/$(DESIGN_NAME).v
METAL_SPARES_USED    = $(BUILD)/patch/spares_used.rpt

metal_space := $(subst ,, )
metal_join   = $(subst $(metal_space),|,$(strip $(1)))

# ------------------------------------------------------------------------------
# Points that the change may alter
# ------------------------------------------------------------------------------

ifneq ($(filter mend 1g25_mend,$(GRADE)),)

# Release 1.5 against 1.4: the port and the handshake read the gated valid,
# and every register that mem_start loads sees the qualified strobe. No
# spare flip-flop is used.
METAL_SPARE_GATES         :=
metal_points_stream       := (pkt_out_valid|u_packet\.out_open\$$_[A-Z0-9_]+:data)
metal_count_stream        := 2
metal_points_access       := u_sequencer\.(mem_active|reference_go\[[0-3]\]|table_req|score_go|capture_go|mem_capture|mem_bank|mem_refine)\$$_[A-Z0-9_]+:data
metal_count_access        := 11
METAL_DIFF_GROUPS         := stream access

else

# Release 1.4 against 1.3. The spare flip-flops were tied in release 1.3, so
# both their clock and their data point differ.
METAL_SPARE_GATES         := hold_n delivered_n acting_n
metal_points_coefficients := u_coefgen\.coef_(delay|taps|gain|phase)\[[0-9]+\]\$$_DFFE_PP_:data
metal_count_coefficients  := 312
metal_points_response     := u_command\.rsp_data\[[0-2]\]\$$_DFFE_PP_:data
metal_count_response      := 3
metal_points_spares        = ($(call metal_join,$(METAL_SPARE_FLOPS))):(clock|data)
metal_count_spares        := 6
METAL_DIFF_GROUPS         := coefficients response spares

endif

# Spare flip-flops of the change, by gate name in spares_used.rpt
METAL_SPARE_FLOPS    = $(shell awk -v gates="$(METAL_SPARE_GATES)" \
                           'BEGIN { split(gates, names); for (i in names) wanted[names[i]] = 1 } \
                            $$1 in wanted { print $$2 }' $(METAL_SPARES_USED) 2> /dev/null)

METAL_DIFF_POINTS  = $(call metal_join,$(foreach group,$(METAL_DIFF_GROUPS),($(metal_points_$(group)))))
METAL_DIFF_COUNT   = $(shell expr $(foreach group,$(METAL_DIFF_GROUPS),$(metal_count_$(group)) +) 0)

# $(call metal_others,GROUP): pattern and count of the points outside GROUP
metal_others       = $(call metal_join,$(foreach group,$(filter-out $(1),$(METAL_DIFF_GROUPS)),($(metal_points_$(group)))))
metal_others_count = $(shell expr $(METAL_DIFF_COUNT) - $(metal_count_$(1)))

# Register whose data gate the negative case changes
METAL_CASE_REGISTER := u_command.rsp_data[3]$$_DFFE_PP_

.PHONY: metal-diff metal-diff-case

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# The layouts are never built from here, so a missing input, or a metal
# layout without its stamp, stops the target.
define metal_diff_inputs
	@test -n "$(METAL_BASE)" || { echo "$@: run with GRADE=metal, 1g25_metal, mend or 1g25_mend"; exit 1; }
	@for file in $(METAL_BASE_NETLIST) $(BUILD)/patched/done $(METAL_NETLIST) $(METAL_SPARES_USED); do \
	    test -f $$file || { echo "$@: $$file is missing, make $(GRADE)-layout builds it"; exit 1; }; \
	done
	@test $(words $(METAL_SPARE_FLOPS)) -eq $(words $(METAL_SPARE_GATES)) \
	    && ! printf '%s\n' $(METAL_SPARE_FLOPS) | grep -qvE '^(spare_[0-9]+_00_dffhqnx1)?$$' \
	    || { echo "$@: $(METAL_SPARES_USED) names '$(METAL_SPARE_FLOPS)' for $(METAL_SPARE_GATES)"; exit 1; }
endef

# $(call metal_diff_run,FOLDER,RUN,PATTERN,COUNT): one job on copies of
# FOLDER/base.v and FOLDER/metal.v below $(BUILD), with the points of PATTERN
# cut in both, where exit 0 and 1 are verdicts
define metal_diff_run
	mkdir -p $(BUILD)/$(1)/$(2)
	python3 tools/cut_points.py '$(3)' $(4) $(BUILD)/$(1)/base.v $(BUILD)/$(1)/$(2)/base.v \
	    $(BUILD)/$(1)/metal.v $(BUILD)/$(1)/$(2)/metal.v > $(BUILD)/$(1)/$(2)/cut.txt
	sed -e "s|@INPUTS@|$(1)/$(2)|g" -e "s|@RESULTS@|$(1)/$(2)|g" tools/metal_diff_job.yaml \
	    | $(call eco_job,-,$(BUILD)/$(1)/$(2)/job.yaml)
	root=$$(realpath -e $(BUILD)) && cd $$root && { eqcheck --config $(1)/$(2)/job.yaml > $(1)/$(2)/eqcheck.out 2>&1; \
	    test $$? -le 1; } || $(call failed,$$root/$(1)/$(2)/eqcheck.out)
endef

# $(call metal_group_run,FOLDER,GROUP): the run of GROUP, with the other
# groups cut
metal_group_run = $(call metal_diff_run,$(1),$(2),$(call metal_others,$(2)),$(call metal_others_count,$(2)))

# $(call metal_diff_steps,FOLDER): every run on FOLDER below $(BUILD).
#
# In rest every point that the change may alter is cut, and every other point
# must be proved equal. A run that finds hundreds of differences stops before
# it has shown each of them (the 1.125 GHz layout left rsp_data[2] unshown),
# so the differences are shown group by group, each run with the other
# groups cut.
define metal_diff_steps
	$(call metal_diff_run,$(1),rest,$(METAL_DIFF_POINTS),$(METAL_DIFF_COUNT))
	$(foreach group,$(METAL_DIFF_GROUPS),$(call metal_group_run,$(1),$(group))
	)
	grep -h "Verdict:" $(foreach run,rest $(METAL_DIFF_GROUPS),$(BUILD)/$(1)/$(run)/eqcheck.out)
endef

# $(call metal_diff_judge,FOLDER): the verdict on every run
metal_diff_judge = python3 tools/equiv_points.py $(BUILD)/$(1)/rest/cut.txt $(BUILD)/$(1)/rest/report.json \
                       $(foreach group,$(METAL_DIFF_GROUPS),$(BUILD)/$(1)/$(group)/report.json=$(BUILD)/$(1)/$(group)/cut.txt) \
                       '$(METAL_DIFF_POINTS)' $(METAL_DIFF_COUNT)

# ------------------------------------------------------------------------------
# Base netlist against the metal netlist
# ------------------------------------------------------------------------------

metal-diff: metal-diff-case
	$(metal_diff_inputs)
	rm -rf $(METAL_DIFF_DIR)
	mkdir -p $(METAL_DIFF_DIR)
	cp $(METAL_BASE_NETLIST) $(METAL_DIFF_DIR)/base.v
	cp $(METAL_NETLIST) $(METAL_DIFF_DIR)/metal.v
	$(call metal_diff_steps,equiv_diff)
	$(call metal_diff_judge,equiv_diff) | tee $(METAL_DIFF_DIR)/points.txt

# The case changes the data gate of a response bit that the change leaves
# alone, so the comparison must fail on that register before the real
# netlists are judged.
metal-diff-case:
	$(metal_diff_inputs)
	rm -rf $(METAL_CASE_DIR)
	mkdir -p $(METAL_CASE_DIR)
	cp $(METAL_BASE_NETLIST) $(METAL_CASE_DIR)/base.v
	python3 tools/change_gate.py $(METAL_NETLIST) $(METAL_CASE_DIR)/metal.v '$(METAL_CASE_REGISTER)'
	$(call metal_diff_steps,equiv_diff_case)
	{ $(call metal_diff_judge,equiv_diff_case); test $$? -eq 1; } > $(METAL_CASE_DIR)/points.txt
	grep -F 'FAIL rest: $(METAL_CASE_REGISTER):data differs outside the points set aside' $(METAL_CASE_DIR)/points.txt \
	    || { cat $(METAL_CASE_DIR)/points.txt; exit 1; }
	@echo "changed-gate case fails on its changed register, as it must"
