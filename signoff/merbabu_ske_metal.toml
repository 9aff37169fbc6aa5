# ==============================================================================
# merbabu_ske_metal.toml : sign-off of the 1.125 GHz metal-only change, 1.4
# ==============================================================================

# The coefficient hold of release 1.4 made in metal alone on the released
# 1.125 GHz layout with spare cells: the same cells in the same places, with
# spare cells connected and only the patch's nets routed anew on M1 to M4.
include  = ["signoff/merbabu_ske.limits.toml", "signoff/merbabu_ske.common.toml"]
design   = "build/metal/design.json"
patience = 4

[files]
synth = "build/metal/synth/merbabu_ske.v"
def   = "build/metal/patched/merbabu_ske.def"
gds   = "build/metal/patched/merbabu_ske.gds"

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

# The bench of release 1.4 takes its cases from its patched copy.
[power]
workload = "+test=workload +cases=build/hold/src/tests/cases/"

# ------------------------------------------------------------------------------
# Frozen base layers
# ------------------------------------------------------------------------------

# The base is the released 1.3 layout, whose files the metal stage checks
# against their committed hashes before it starts. Only metal and via layers
# up to M4 may change; the clock tree keeps its cells and places, and gains
# the three spare flip-flops as sinks.
[frozen]
start  = "build/spare/final/merbabu_ske.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_12_00_dffhqnx1", "spare_26_00_dffhqnx1", "spare_33_00_dffhqnx1"]
reason = "the hold, delivered and acting registers of release 1.4 are spare flip-flops whose clock pins join clk_smp leaves, so the tree gains three sinks; every other cell, the fill and the wiring of M5 and above stay as released"

# A metal-only change adds, removes, moves and resizes no cell. The nets
# rerouted are the patch's own (build/metal/patch/patch_nets.txt): its new
# nets, the nets whose loads it moved or tapped, and the spare groups' tie
# nets.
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
max    = 75

# ------------------------------------------------------------------------------
# Committed views
# ------------------------------------------------------------------------------

# The views of release 1.4, those of this layout, stand at commit 3c15d9e.
# From release 1.5 views/ holds the views of the mends of this layout,
# whose LEF equals that of 1.4 byte for byte, so the LEF is still compared;
# its Liberty models, whose timing the mends move, are not.
[[rebuilt]]
committed = "views/merbabu_ske.lef"
built     = "build/metal/views/merbabu_ske.lef"
