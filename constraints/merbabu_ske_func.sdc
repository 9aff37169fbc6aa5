# ==============================================================================
# merbabu_ske_func.sdc : functional mode, 1.125 GHz grade (1.0 to 1.1 layouts)
# ==============================================================================

# The clk_smp period of the 1.125 GHz grade (1.0 to 1.1 layouts) in ps (888.9 ps). The body holds
# every other constraint of the mode, shared by both grades.
set clk_smp_period 888.9

source constraints/merbabu_ske_func.body.sdc
