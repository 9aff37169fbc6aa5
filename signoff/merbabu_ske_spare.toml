# ==============================================================================
# merbabu_ske_spare.toml : sign-off of the 1.125 GHz layout with spare cells,
# release 1.3
# ==============================================================================

# The function of release 1.1 (the saturation patch on the locked RTL) laid
# out again at the 888.9 ps clk_smp period on the outline, pins and M9 straps
# of the 1.1 layout, with spare cell groups for metal-only changes. Every
# spare input is tied and every spare output open, so the spares need no
# entry of their own.
include  = ["signoff/merbabu_ske.limits.toml", "signoff/merbabu_ske.common.toml"]
design   = "build/spare/design.json"
patience = 4

[files]
synth = "build/spare/synth/merbabu_ske.v"
def   = "build/spare/final/merbabu_ske.def"
gds   = "build/spare/final/merbabu_ske.gds"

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

# The bench of release 1.1 takes its cases from the patched copy, so the
# workload run is named by its whole plusargs.
[power]
workload = "+test=workload +cases=build/eco/src/tests/cases/"

# ------------------------------------------------------------------------------
# Frozen footprint
# ------------------------------------------------------------------------------

# The chip places this layout where it would place the 1.1 layout, so the
# ports, pin shapes, pin order and outline are those of 1.1. Macros, the grid
# below M9, the tree and the cells are its own.
[frozen]
start  = "build/eco/final/merbabu_ske.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the layout with spare cells replaces the 1.1 layout in the chip's floorplan, so it keeps the footprint of the 1.1 layout"

# ------------------------------------------------------------------------------
# Committed views
# ------------------------------------------------------------------------------

# The views of release 1.3, those of this layout, stand at the release's
# commit (6af97d9). From release 1.4 views/ holds the views of the metal-only
# change of this layout, whose LEF equals that of 1.3 byte for byte, so the
# LEF is still compared; its Liberty models, whose timing the change moves,
# are not.
[[rebuilt]]
committed = "views/merbabu_ske.lef"
built     = "build/spare/views/merbabu_ske.lef"
