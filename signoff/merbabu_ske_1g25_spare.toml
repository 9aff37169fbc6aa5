# ==============================================================================
# merbabu_ske_1g25_spare.toml : sign-off of the 1.25 GHz layout with spare
# cells, release 1.3
# ==============================================================================

# The function of release 1.1 laid out again for clk_smp at 800 ps on the
# outline, pins and M9 straps of the 1.1 layout, with spare cell groups for
# metal-only changes. Its design description is that of 1.1 with the
# grade's period, and every bench run at that period. Every spare input is
# tied and every spare output open, so the spares need no entry of their own.
include  = ["signoff/merbabu_ske_1g25.limits.toml", "signoff/merbabu_ske.common.toml"]
design   = "build/1g25_spare/design.json"
patience = 4

[files]
synth = "build/1g25_spare/synth/merbabu_ske.v"
def   = "build/1g25_spare/final/merbabu_ske.def"
gds   = "build/1g25_spare/final/merbabu_ske.gds"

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

# The workload run of the grade's description, named by its whole plusargs.
[power]
workload = "+test=workload +cases=build/eco/src/tests/cases/ +period_ns=0.800"

# ------------------------------------------------------------------------------
# Frozen footprint
# ------------------------------------------------------------------------------

# The 1.25 GHz chip reuses the 1.125 GHz chip's floorplan, so this layout
# keeps the ports, pin shapes, pin order and outline of the 1.1 layout.
# Macros, the grid below M9, the tree and the cells are its own.
[frozen]
start  = "build/eco/final/merbabu_ske.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.25 GHz chip reuses the 1.125 GHz chip's floorplan, so the layout keeps the footprint of the 1.1 layout"

# ------------------------------------------------------------------------------
# Committed views
# ------------------------------------------------------------------------------

# The views of release 1.3, those of this layout, stand at the release's
# commit (6af97d9). From release 1.4 views/1g25/ holds the views of the
# metal-only change of this layout, whose LEF equals that of 1.3 byte for
# byte, so the LEF is still compared; its Liberty models, whose timing the
# change moves, are not.
[[rebuilt]]
committed = "views/1g25/merbabu_ske.lef"
built     = "build/1g25_spare/views/merbabu_ske.lef"
