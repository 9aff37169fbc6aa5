# ==============================================================================
# config.mk : layout settings of merbabu_ske by flow stage
# ==============================================================================

FLOW_HOME                ?= /opt/orfs/flow

export DESIGN_NAME        = merbabu_ske
export PLATFORM_DIR       = $(FLOW_HOME)/platforms/asap7
export LANES              = 12
export NUM_CORES          = 4

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

export ASAP7_USE_VT       = RVT LVT SLVT
export MACRO_NAMES        = fakeram7_64x256 fakeram_256x64 fakeram7_128x64

# DFFHQx4 has no scan twin, so synthesis maps to DFFHQN only.
export DONT_USE_CELLS     = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export CORE_UTILIZATION   = 52
export CORE_ASPECT_RATIO  = 0.5
export CORE_MARGIN        = 2.16
export INPUT_BAND         = 14
export MACRO_PIN_HALO     = 2.0
export MACRO_EDGE_HALO    = 0.54
export MACRO_GRID         = 0.048
export TAP_CELL_NAME      = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE       = 25

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

export IO_PLACER_H        = M4
export IO_PLACER_V        = M5

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

export PDN_TOP_LAYER      = M9

# ------------------------------------------------------------------------------
# Placement and scan
# ------------------------------------------------------------------------------

export PLACE_DENSITY      = 0.60
export SCAN_CHAINS        = 16
export SCAN_EN_FANOUT     = 24
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------

# The 1.125 GHz grade builds the locked RTL into build/. GRADE=1g25 reads the
# settings of the 1.25 GHz grade from flow/config_1g25.mk, which name its RTL,
# its constraints' entry files (constraints/SDC_SET_MODE.sdc), its outline and
# its build folder.
BUILD                     = build
RTL_DIR                   = rtl
export SDC_SET            = $(DESIGN_NAME)
SIGNOFF_CONFIG            = signoff/$(DESIGN_NAME).toml
VIEWS_COMMITTED           = views
GRADE                    ?=
GRADE_SETTINGS            = $(if $(GRADE),flow/config_$(GRADE).mk)
ifneq ($(GRADE),)
include flow/config_$(GRADE).mk
endif
