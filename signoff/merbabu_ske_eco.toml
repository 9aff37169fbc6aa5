# ==============================================================================
# merbabu_ske_eco.toml : sign-off of the saturation ECO, release 1.1
# ==============================================================================

include  = ["signoff/merbabu_ske.limits.toml", "signoff/merbabu_ske.common.toml"]
name     = "merbabu_ske-eco"
design   = "build/eco/design.json"
patience = 4

[files]
synth = "build/eco/synth/merbabu_ske.v"
def   = "build/eco/final/merbabu_ske.def"
gds   = "build/eco/final/merbabu_ske.gds"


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

# The ECO bench takes its cases from the patched copy, so its workload run
# is named by its whole plusargs.
[power]
workload = "+test=workload +cases=build/eco/src/tests/cases/"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# The ECO starts from the routed release 1.0.1 layout. Its new cells are
# placed between locked old cells, and only fill gives way to them.
[frozen]
start  = "build/final/merbabu_ske.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "only the ECO's own gates are added; old cells are locked while they are placed"

# Bounds from the ECO's construction (runs/r11_eco.rst): 12 gates a word
# for 4 words, 2 condition gates a word and a 6-gate zero test a correction;
# 48 D nets, 68 new nets, 56 tapped source nets and 1 net cleared from a pin
# channel, with up to 7 neighbours that the router pushes aside.
[[goal]]
figure = "cells_added"
max    = 68

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 180

# ------------------------------------------------------------------------------
# Committed views
# ------------------------------------------------------------------------------

# The views of release 1.1, those of this layout, stand at the release's
# commit. From release 1.3 views/ holds those of the 1.125 GHz layout with
# spare cells (signoff/merbabu_ske_spare.toml).
