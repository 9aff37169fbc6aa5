# ==============================================================================
# merbabu_ske_1g25_mend.toml : sign-off of the 1.25 GHz metal-only mends, 1.5
# ==============================================================================

# The output stream and strobe mends of release 1.5 made in metal alone on
# the released 1.25 GHz layout of 1.4: the same cells in the same places,
# with spare cells connected and only the patch's nets routed anew on M1 to
# M5.
include  = ["signoff/merbabu_ske_1g25.limits.toml", "signoff/merbabu_ske.common.toml"]
design   = "build/1g25_mend_metal/design.json"
patience = 4

[files]
synth = "build/1g25_mend_metal/synth/merbabu_ske.v"
def   = "build/1g25_mend_metal/patched/merbabu_ske.def"
gds   = "build/1g25_mend_metal/patched/merbabu_ske.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The entry files of the 1.25 GHz grade (clk_smp at 800 ps).
[[mode]]
name = "func"
sdc  = ["constraints/merbabu_ske_1g25_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/merbabu_ske_1g25_shift.sdc"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The bench of release 1.5 takes its cases from its patched copy.
[power]
workload = "+test=workload +cases=build/mend/src/tests/cases/ +period_ns=0.800"

# ------------------------------------------------------------------------------
# Frozen base layers
# ------------------------------------------------------------------------------

# The base is the released 1.4 layout, whose files the metal stage checks
# against their committed hashes before it starts. Only metal and via layers
# up to M5 may change, and the clock tree keeps its cells, places and sinks.
[frozen]
start  = "build/1g25_metal/patched/merbabu_ske.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# A metal-only change adds, removes, moves and resizes no cell. The nets
# rerouted are the patch's own (build/1g25_mend_metal/patch/patch_nets.txt): its
# new nets, the nets whose loads it moved or tapped, and the spare groups'
# tie nets.
[[goal]]
figure = "cells_added"
max    = 0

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
max    = 8

# ------------------------------------------------------------------------------
# Committed views
# ------------------------------------------------------------------------------

# From release 1.5 the views under views/1g25/ are those of this layout.
[[rebuilt]]
committed = "views/1g25/merbabu_ske.lef"
built     = "build/1g25_mend_metal/views/merbabu_ske.lef"

[[rebuilt]]
committed = "views/1g25/merbabu_ske_*.lib"
built     = "build/1g25_mend_metal/views/merbabu_ske_*.lib"
