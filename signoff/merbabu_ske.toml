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
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
