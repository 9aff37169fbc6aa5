# ==============================================================================
# equiv.mk : placed netlist proved equal to the RTL
# ==============================================================================

EQUIV_THREADS ?= 8
EQUIV_WALL_S  ?= 600

# The file may be included ahead of the Makefile's first rule, so the default
# goal is put back at its end and equiv never becomes the default.
equiv_default_goal := $(.DEFAULT_GOAL)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The Liberty files that tools/synth.tcl reads, with the fakeram views last.
# A file that is missing stays in the list, so that the check stops on it.
equiv_lib_dir = $(PLATFORM_DIR)/lib/NLDM
equiv_groups  = SEQ_$(1)_SS_nldm_220123 AO_$(1)_SS_nldm_211120 INVBUF_$(1)_SS_nldm_220122 \
                OA_$(1)_SS_nldm_211120 SIMPLE_$(1)_SS_nldm_211120
equiv_liberty = $(firstword $(wildcard $(1).lib $(1).lib.gz) $(1).lib.gz)

EQUIV_LIBS = $(foreach vt,$(ASAP7_USE_VT),$(foreach group,$(call equiv_groups,$(vt)), \
                 $(call equiv_liberty,$(equiv_lib_dir)/asap7sc7p5t_$(group)))) \
             $(foreach macro,$(MACRO_NAMES),$(equiv_lib_dir)/$(macro).lib)

equiv_comma := ,
equiv_space := $(subst ,, )
equiv_lib_list = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

.PHONY: equiv

# The scan outputs are tied low in the RTL and driven by the chains in the
# netlist, so both sides lose them before the proof.
#
# The checker refuses paths through a link and inputs in its working folder.
# It runs in the real build folder, with its inputs in equiv/ and the
# synthesis stages in synth/stages below it.
# The netlist proved is the placed one, or EQUIV_NETLIST after EQUIV_STAGE.
EQUIV_NETLIST ?= $(BUILD)/place/$(DESIGN_NAME).v
EQUIV_STAGE   ?= $(BUILD)/place/done

equiv: $(EQUIV_STAGE)
	rm -rf $(BUILD)/equiv
	mkdir -p $(BUILD)/equiv
	test -f $(BUILD)/synth/stages/hints.lec || { echo "equiv: $(BUILD)/synth/stages is missing"; exit 1; }

	gatesyn ref --top $(DESIGN_NAME) -G LANES=$(LANES) --threads $(EQUIV_THREADS) \
	    $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(BUILD)/equiv/reference.findings -o $(BUILD)/equiv/reference.v $(RTL_FILES) \
	    > $(BUILD)/equiv/reference.log 2>&1 || $(call failed,$(BUILD)/equiv/reference.log)
	python3 tools/drop_outputs.py $(EQUIV_NETLIST) $(BUILD)/equiv/$(DESIGN_NAME).v scan_out

	sed -e "s|@TOP@|$(DESIGN_NAME)|g" -e "s|@LIBRARIES@|$(equiv_lib_list)|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" \
	    tools/equiv_job.yaml > $(BUILD)/equiv/job.yaml

	root=$$(realpath -e $(BUILD)) && cd $$root && eqcheck --config equiv/job.yaml > equiv/eqcheck.out 2>&1 \
	    || $(call failed,$$root/equiv/eqcheck.out)
	grep -h "Verdict: EQUIVALENT" $(BUILD)/equiv/eqcheck.out

.DEFAULT_GOAL := $(equiv_default_goal)
