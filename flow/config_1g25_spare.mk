# ==============================================================================
# config_1g25_spare.mk : the 1.25 GHz layout with spare cells (GRADE=1g25_spare)
# ==============================================================================

# The settings of the 1.25 GHz grade (flow/config_1g25.mk) with the spare
# cell groups of flow/config_spare.mk, built into a folder of its own.

include flow/config_1g25.mk

GRADE_SETTINGS           += flow/config_1g25.mk
BUILD                     = build/1g25_spare
SIGNOFF_CONFIG            = signoff/merbabu_ske_1g25_spare.toml

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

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
# Clock tree
# ------------------------------------------------------------------------------

# The driver of a tree net that takes SRAM clock pins carries 5 fF for each
# unit of drive (flow/cts.tcl).
export SRAM_NET_LOAD_PER_DRIVE = 5
