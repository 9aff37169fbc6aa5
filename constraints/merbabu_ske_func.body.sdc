# ==============================================================================
# merbabu_ske_func.body.sdc : functional mode constraints of every grade
# ==============================================================================

# A grade's entry file sets clk_smp_period (ps) and sources this body, so that
# both grades keep one set of constraints. Every other figure is absolute.
if {![info exists clk_smp_period]} {
    error "clk_smp_period is not set: read a grade's entry file, not the body"
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# test_mode low selects clk_smp and clk_mgmt at the clock multiplexers.
set_case_analysis 0 [get_ports test_mode]
# scan_en low makes the scan flops capture D and the clock gates follow their
# enables.
set_case_analysis 0 [get_ports scan_en]
# The tester holds scan_clk low outside the shift mode.
set_case_analysis 0 [get_ports scan_clk]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_smp  -period $clk_smp_period [get_ports clk_smp]
create_clock -name clk_mgmt -period 4000  [get_ports clk_mgmt]

set_clock_uncertainty -setup 25  [get_clocks clk_smp]
set_clock_uncertainty -hold  8   [get_clocks clk_smp]
set_clock_uncertainty -setup 100 [get_clocks clk_mgmt]
set_clock_uncertainty -hold  8   [get_clocks clk_mgmt]

source constraints/merbabu_ske_common.sdc
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Front-end, north edge (clk_smp)
# ------------------------------------------------------------------------------

set front_end_in  [get_ports {tap_data[*] slot_start}]
set front_end_out [get_ports {coef_delay[*] coef_taps[*] coef_gain[*] coef_phase[*] coef_valid}]
set smp_outside   [at_mean_arrival clk_smp]

set_input_delay  {*}$smp_outside -max 330 $front_end_in
set_input_delay  {*}$smp_outside -min 0   $front_end_in
set_output_delay {*}$smp_outside -max 400 $front_end_out
set_output_delay {*}$smp_outside -min 0   $front_end_out

# ------------------------------------------------------------------------------
# Packet streams, west edge (clk_mgmt)
# ------------------------------------------------------------------------------

set packet_in    [get_ports {pkt_in_data[*] pkt_in_last pkt_in_valid pkt_out_ready}]
set packet_out   [get_ports {pkt_out_data[*] pkt_out_last pkt_out_valid pkt_in_ready}]
set mgmt_outside [at_mean_arrival clk_mgmt]

set_input_delay  {*}$mgmt_outside -max 2000 $packet_in
set_input_delay  {*}$mgmt_outside -min 0    $packet_in
set_output_delay {*}$mgmt_outside -max 2000 $packet_out
set_output_delay {*}$mgmt_outside -min 0    $packet_out

# ------------------------------------------------------------------------------
# Resets, west edge (asynchronous)
# ------------------------------------------------------------------------------

# The zero delay anchors the reset inputs to clk_smp, so that their
# synchronizers are timed. The bound below stands in for a budget.
set reset_in [get_ports {rst_smp_n rst_mgmt_n}]
set_input_delay {*}$smp_outside 0 $reset_in

# Each reset enters only two-stage synchronizers, so the wire to their first
# stage is bounded to one clk_smp period instead of being timed to an edge.
set_max_delay $clk_smp_period -ignore_clock_latency -from $reset_in
# A synchronizer accepts any arrival, so the reset inputs have no hold check.
set_false_path -hold -from $reset_in

# ------------------------------------------------------------------------------
# Scan inputs, south edge
# ------------------------------------------------------------------------------

# scan_in reaches only SI pins, which the functional mode never selects, and
# has no functional budget. The zero delay anchors it to clk_smp.
set scan_in [get_ports {scan_in[*]}]
set_input_delay {*}$smp_outside 0 $scan_in

# In place of a budget, the wire from scan_in to the first flop of each chain
# is bounded to one clk_smp period.
set_max_delay $clk_smp_period -ignore_clock_latency -from $scan_in

# ------------------------------------------------------------------------------
# Crossings between clk_smp and clk_mgmt
# ------------------------------------------------------------------------------

# Gray-coded FIFO pointers and the FIFO words cross toward clk_smp. The pointer
# bits are synchronized, so their spread sets the limit, and one clk_smp
# period keeps every word ahead of its pointer.
set_max_delay $clk_smp_period -ignore_clock_latency -from [get_clocks clk_mgmt] -to [get_clocks clk_smp]
# The receiving synchronizers accept any arrival, so this crossing has no hold
# check.
set_false_path -hold -from [get_clocks clk_mgmt] -to [get_clocks clk_smp]
# Responses and telemetry cross toward clk_mgmt and are bounded in the same way.
set_max_delay $clk_smp_period -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_mgmt]
# No hold check toward clk_mgmt either, for the same reason.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_mgmt]
