# ==============================================================================
# sourced_sdc.sed : a hand-off SDC that sources the sign-off's sdc.tcl
# ==============================================================================
$a\
source /opt/signoff/sdc.tcl
