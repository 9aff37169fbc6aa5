# ==============================================================================
# pdn.tcl : power grid from M1 rails to the M9 pins
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_TOP_LAYER)

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.80 -offset 1.000

# M8 and M9 carry no signals. Their straps are just under the 2 um width limit
# and on the pitch of M7, because the supply enters at a few bump points on
# M9 and these two layers spread it over the block.
add_pdn_stripe -grid core -layer M8 -width 1.800 -spacing 1.000 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.800 -spacing 1.000 -pitch 10.80 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays between these straps break the cut spacing rules (V6
# and the M8 to M9 stack), so their cuts are spread to a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# Macro supply pins are M4 bars along the macro's width. Upright macros take
# them from the M5 straps that cross them.
define_pdn_grid -name macro_upright -voltage_domains CORE -macro \
    -orient {R0 R180 MX MY} -halo {0.5 0.5 0.5 0.5} -default
add_pdn_connect -grid macro_upright -layers {M4 M5}

# In a turned macro the M4 bars run parallel to the M5 straps, so they are
# reached from the M6 straps through stacked vias.
define_pdn_grid -name macro_turned -voltage_domains CORE -macro \
    -orient {R90 R270 MXR90 MYR90} -halo {0.5 0.5 0.5 0.5} -default
add_pdn_connect -grid macro_turned -layers {M4 M6}

pdngen
