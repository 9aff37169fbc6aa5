# ==============================================================================
# direction_flipped.sed : coef_valid made an input in one model
# ==============================================================================
/pin("coef_valid")/,/direction :/s/direction : output;/direction : input;/
