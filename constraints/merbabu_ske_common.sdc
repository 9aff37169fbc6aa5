# ==============================================================================
# merbabu_ske_common.sdc : port drivers, loads and derates of both modes
# ==============================================================================

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The fakeram macros have a typical view only, so they take twice the derate.
set fakeram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $fakeram_cells
set_timing_derate -late  -cell_delay 1.10 $fakeram_cells
