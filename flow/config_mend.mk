# ==============================================================================
# config_mend.mk : the 1.125 GHz metal-only mends (GRADE=mend)
# ==============================================================================

# The settings of the 1.125 GHz layout with spare cells, whose metal-only
# layout of release 1.4 is the base, with the RTL of release 1.5 (make
# mend-rtl) and a build folder of its own.

include flow/config_spare.mk

GRADE_SETTINGS           += flow/config_spare.mk
BUILD                     = build/mend_metal
RTL_DIR                   = build/mend/rtl
SIGNOFF_CONFIG            = signoff/merbabu_ske_mend.toml

# ------------------------------------------------------------------------------
# Metal-only change
# ------------------------------------------------------------------------------

# The released 1.4 layout, checked against its committed hashes before use.
METAL_BASE                = build/metal
METAL_BASE_STAGE          = patched
METAL_BASE_RELEASE        = 1.4
METAL_BASE_HASHES         = runs/release_1.4_metal.sha256
METAL_SCRIPT              = flow/mend.tcl
# The patch is routed on M2 to M4, so M5 to M9 and their vias stay as
# released. A patch net drives a chain of spare buffers, one every this
# many um, toward loads farther than that.
export METAL_LAYERS       = M2-M4
export METAL_BUFFER_SPAN  = 40
