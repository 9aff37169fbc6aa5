# ==============================================================================
# config_1g25_metal.mk : the 1.25 GHz metal-only change (GRADE=1g25_metal)
# ==============================================================================

# The settings of the 1.25 GHz layout with spare cells, whose routed
# database is the base, with the RTL of release 1.4 (make hold-rtl) and a
# build folder of its own.

include flow/config_1g25_spare.mk

GRADE_SETTINGS           += flow/config_1g25_spare.mk
BUILD                     = build/1g25_metal
RTL_DIR                   = build/hold/rtl
SIGNOFF_CONFIG            = signoff/merbabu_ske_1g25_metal.toml
VIEWS_COMMITTED           = views/1g25

# ------------------------------------------------------------------------------
# Metal-only change
# ------------------------------------------------------------------------------

METAL_BASE                = build/1g25_spare
METAL_BASE_HASHES         = runs/release_1.3_1g25_spare.sha256
export METAL_LAYERS       = M2-M4
export METAL_BUFFER_SPAN  = 40
