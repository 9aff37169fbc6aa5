# ==============================================================================
# tools.mk : synthesis and layout tool commands
# ==============================================================================

# $(call synthesize,RESULT_DIR): the netlist and reports into that folder.
synthesize = RESULT_DIR=$(1) RTL_FILES="$(RTL_FILES)" gatesyn tools/synth.tcl

# $(call lay_out,SCRIPT): one layout stage, run by OpenROAD commands.
lay_out = laypnr -exit $(1)

# $(call simulate_bench,RESULT_DIR): every bench run in the simulator.
simulate_bench = tools/run_bench.sh $(1)
