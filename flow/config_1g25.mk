# ==============================================================================
# config_1g25.mk : settings of the 1.25 GHz grade (GRADE=1g25)
# ==============================================================================

# Read by flow/config.mk after the settings of the 1.125 GHz grade, which hold
# unless they are set again here.

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The RTL of release 1.1: the locked RTL with the saturation patch, in the
# copy that make eco-rtl writes. The clk_smp period is 800 ps.
BUILD                     = build/1g25
RTL_DIR                   = build/eco/rtl
export SDC_SET            = merbabu_ske_1g25
SIGNOFF_CONFIG            = signoff/merbabu_ske_1g25.toml

# The grade's abstract and timing models are committed in a folder of their
# own.
VIEWS_COMMITTED           = views/1g25

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline of the 1.1 layout, 307.368 x 153.630 um of core (569 rows of
# 5,692 sites) inside the same 2.16 um margin, so that ports, pins, pin order
# and the M9 straps fall where they fall in 1.1.
export CORE_ROWS          = 569
export CORE_SITES         = 5692

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Other nets stay out of the pin channels while the router runs, so that no
# wire end or via lies in the end-of-line keep-out of the chip's wire on a
# pin (flow/pin_keepout.tcl). The 1.25 GHz layout's first route left 8 of
# them, of clk_smp beside slot_start and of tap_data[15] beside tap_data[109].
export PIN_KEEPOUT        = 1
