# ==============================================================================
# merbabu_ske_1g25_func.sdc : functional mode, 1.25 GHz grade
# ==============================================================================

# The clk_smp period of the 1.25 GHz grade in ps (800 ps). The body holds
# every other constraint of the mode, shared by both grades.
set clk_smp_period 800.0

source constraints/merbabu_ske_func.body.sdc
