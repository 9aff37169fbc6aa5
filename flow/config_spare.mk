# ==============================================================================
# config_spare.mk : the 1.125 GHz layout with spare cells (GRADE=spare)
# ==============================================================================

# Read by flow/config.mk after the settings of the 1.125 GHz grade. The RTL
# of release 1.1 (the copy that make eco-rtl writes) at the 888.9 ps clk_smp
# period, laid out on the footprint of the 1.1 layout with spare cell groups
# created after global placement (flow/spare.tcl).

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

BUILD                     = build/spare
RTL_DIR                   = build/eco/rtl
SIGNOFF_CONFIG            = signoff/merbabu_ske_spare.toml

# The current hand-offs' views stand in views/ (888.9 ps) and views/1g25/.
VIEWS_COMMITTED           = views

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The 1.1 outline: 569 rows of 5,692 sites inside the 2.16 um margin, so that
# ports, pins, pin order and the M9 straps fall where they fall in 1.1.
export CORE_ROWS          = 569
export CORE_SITES         = 5692

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# A group near each point of a 30 um grid, on free sites within 10 um of it.
export SPARE_PITCH        = 30
export SPARE_REACH        = 10
SPARE_FILES               = flow/spare.tcl flow/abstract.tcl flow/port_buffers.tcl

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Each port's buffer stays at its pin from placement on, with nothing between
# them, and the net of the held test_mode input is buffered in clusters
# (flow/port_buffers.tcl).
export PORT_BUFFERS_KEPT  = 1
# test_mode's loads in clusters of this size (um), each with a buffer.
export HELD_NET_RADIUS    = 30

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Other nets stay out of the pin channels while the router runs
# (flow/pin_keepout.tcl), as in the 1.25 GHz grade.
export PIN_KEEPOUT        = 1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The driver of a tree net that takes SRAM clock pins carries 5 fF for each
# unit of drive (flow/cts.tcl).
export SRAM_NET_LOAD_PER_DRIVE = 5
