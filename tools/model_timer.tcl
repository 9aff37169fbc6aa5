# ==============================================================================
# model_timer.tcl : layout tool timer settings for the timing models
# ==============================================================================

# laypnr times the inputs of a gate that share one net as switching together,
# OpenROAD one by one. The models are checked against OpenROAD and read by it
# at the chip, so they are written the same way.
set_joint_inputs 0
