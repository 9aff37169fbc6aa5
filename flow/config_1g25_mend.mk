# ==============================================================================
# config_1g25_mend.mk : the 1.25 GHz metal-only mends (GRADE=1g25_mend)
# ==============================================================================

# The settings of the 1.25 GHz layout with spare cells, whose metal-only
# layout of release 1.4 is the base, with the RTL of release 1.5 (make
# mend-rtl) and a build folder of its own.

include flow/config_1g25_spare.mk

GRADE_SETTINGS           += flow/config_1g25_spare.mk
BUILD                     = build/1g25_mend_metal
RTL_DIR                   = build/mend/rtl
SIGNOFF_CONFIG            = signoff/merbabu_ske_1g25_mend.toml
VIEWS_COMMITTED           = views/1g25

# ------------------------------------------------------------------------------
# Metal-only change
# ------------------------------------------------------------------------------

# The released 1.4 layout, checked against its committed hashes before use.
METAL_BASE                = build/1g25_metal
METAL_BASE_STAGE          = patched
METAL_BASE_RELEASE        = 1.4
METAL_BASE_HASHES         = runs/release_1.4_1g25_metal.sha256
METAL_SCRIPT              = flow/mend.tcl
# The patch is routed on M2 to M5, since the valid and strobe registers'
# outputs, which it must rewire, reach M5 in this layout. M6 to M9 and
# their vias stay as released. A patch net drives a chain of spare buffers,
# one every this many um, toward loads farther than that.
export METAL_LAYERS       = M2-M5
export METAL_BUFFER_SPAN  = 40
