# ==============================================================================
# merbabu_ske.toml : sign-off configuration of the merbabu_ske block
# ==============================================================================

include  = ["signoff/merbabu_ske.limits.toml", "signoff/merbabu_ske.common.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/synth/merbabu_ske.v"
def   = "build/final/merbabu_ske.def"
gds   = "build/final/merbabu_ske.gds"


# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The entry files of the 1.125 GHz grade (clk_smp at 888.9 ps).
[[mode]]
name = "func"
sdc  = ["constraints/merbabu_ske_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/merbabu_ske_shift.sdc"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
