# ==============================================================================
# merbabu_ske_1g25.toml : sign-off of the 1.25 GHz grade, release 1.2
# ==============================================================================

# The function of release 1.1 (the saturation patch on the locked RTL) laid
# out again for clk_smp at 800 ps on the outline, pins and M9 straps of the
# 1.1 layout. Its design description is that of 1.1 with the grade's period,
# and every bench run at that period.
include  = ["signoff/merbabu_ske_1g25.limits.toml", "signoff/merbabu_ske.common.toml"]
design   = "build/1g25/design.json"
patience = 4

[files]
synth = "build/1g25/synth/merbabu_ske.v"
def   = "build/1g25/final/merbabu_ske.def"
gds   = "build/1g25/final/merbabu_ske.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The entry files of the grade (clk_smp at 800 ps), on the bodies that both
# grades share.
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

# The faster chip keeps the first chip's floorplan and its eight placements,
# so the grade keeps the ports, pin shapes, pin order and outline of the 1.1
# layout. Macros, the grid below M9, the tree and the cells are its own.
[frozen]
start  = "build/eco/final/merbabu_ske.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.25 GHz chip reuses the 1.125 GHz chip's floorplan, so the grade keeps the footprint of the 1.1 layout"

# ------------------------------------------------------------------------------
# Committed views
# ------------------------------------------------------------------------------

# The views of release 1.2, those of this layout, stand at the release's
# commit. From release 1.3 views/1g25/ holds those of the 1.25 GHz layout
# with spare cells (signoff/merbabu_ske_1g25_spare.toml), and this layout
# leaves make signoff.
