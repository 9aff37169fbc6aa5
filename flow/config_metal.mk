# ==============================================================================
# config_metal.mk : the 1.125 GHz metal-only change (GRADE=metal)
# ==============================================================================

# The settings of the 1.125 GHz layout with spare cells, whose routed
# database is the base, with the RTL of release 1.4 (make hold-rtl) and a
# build folder of its own. Only the metal stages run here; the layout's own
# stages stay those of GRADE=spare.

include flow/config_spare.mk

GRADE_SETTINGS           += flow/config_spare.mk
BUILD                     = build/metal
RTL_DIR                   = build/hold/rtl
SIGNOFF_CONFIG            = signoff/merbabu_ske_metal.toml

# ------------------------------------------------------------------------------
# Metal-only change
# ------------------------------------------------------------------------------

# The released 1.3 layout, checked against its committed hashes before use.
METAL_BASE                = build/spare
METAL_BASE_HASHES         = runs/release_1.3_spare.sha256
# The patch is routed on M2 to M4, so M5 to M9 and their vias stay as
# released. A patch net drives a chain of spare buffers, one every this
# many um, toward loads farther than that.
export METAL_LAYERS       = M2-M4
export METAL_BUFFER_SPAN  = 40
