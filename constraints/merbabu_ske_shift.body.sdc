# ==============================================================================
# merbabu_ske_shift.body.sdc : scan shift mode constraints of every grade
# ==============================================================================

# A grade's entry file sets clk_smp_period (ps), which bounds the reset wires
# as in the functional mode, and sources this body.
if {![info exists clk_smp_period]} {
    error "clk_smp_period is not set: read a grade's entry file, not the body"
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# test_mode high selects scan_clk at both clock multiplexers.
set_case_analysis 1 [get_ports test_mode]
# scan_en high makes the scan flops take SI and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are stopped while the chains shift.
set_case_analysis 0 [get_ports {clk_smp clk_mgmt}]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name scan_clk -period 5000 [get_ports scan_clk]

set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

source constraints/merbabu_ske_common.sdc
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Ports (scan_clk)
# ------------------------------------------------------------------------------

set shift_in  [get_ports {tap_data[*] slot_start pkt_in_data[*] pkt_in_last pkt_in_valid pkt_out_ready scan_in[*]}]
set shift_out [all_outputs]
set outside   [at_mean_arrival scan_clk]

set_input_delay  {*}$outside -max 2000 $shift_in
set_input_delay  {*}$outside -min 0    $shift_in
set_output_delay {*}$outside -max 2000 $shift_out
set_output_delay {*}$outside -min 0    $shift_out

# ------------------------------------------------------------------------------
# Resets, west edge (asynchronous)
# ------------------------------------------------------------------------------

# The zero delay anchors the reset inputs to scan_clk, so that their
# synchronizers are timed. The bound below stands in for a budget.
set reset_in [get_ports {rst_smp_n rst_mgmt_n}]
set_input_delay {*}$outside 0 $reset_in

# Each reset enters only two-stage synchronizers, bounded as in the
# functional mode.
set_max_delay $clk_smp_period -ignore_clock_latency -from $reset_in
# A synchronizer accepts any arrival, so the reset inputs have no hold check.
set_false_path -hold -from $reset_in
