# ==============================================================================
# route.tcl : global and detailed routing, fill and final views
# ==============================================================================

source flow/setup.tcl
source flow/shift_mode.tcl

read_db $::env(CTS_DB)

# Clock nets above the leaves stay on M5 to M7, as the tree step estimated.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M7
set_wire_rc -clock -layer M5

# Port delays follow the built tree, and both modes are timed, as in the tree
# step.
set sdc constraints/$::env(SDC_SET)_func.sdc
set ::clock_tree_built 1
read_sdc -mode func $sdc
set_propagated_clock [all_clocks]
read_shift_mode

set result $::env(RESULT_DIR)
set final  $::env(FINAL_DIR)
set design $::env(DESIGN_NAME)

set setup_margin 5
set hold_margin  10
set hold_cells   [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]

proc report_stage {file} {
    report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $file
    report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded \
        -digits 1 >> $file
    report_checks -scenes slow -path_delay min -group_path_count 5 -digits 1 >> $file
    report_checks -scenes {shift_slow shift_fast} -path_delay min -group_path_count 5 -digits 1 >> $file
    # Latencies one scene at a time, as in the tree step
    foreach scene {slow fast shift_slow shift_fast} {
        report_clock_latency -scenes $scene -digits 1 >> $file
    }
    report_worst_slack -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_tns -digits 1 >> $file
    report_tns -min -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_design_area >> $file
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

global_route -congestion_report_file $result/congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage $result/global_route.rpt

write_db $result/global_route.odb

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

global_route -start_incremental

# The global routes time the scan_clk wires to the two multiplexers far closer
# than the placement estimate of the tree step did, so the clk_mgmt depth is
# set once more.
balance_clk_mgmt -global_routing

repair_design
repair_timing -setup -setup_margin $setup_margin

# Hold cells are freed for this repair alone, as in the tree step.
unset_dont_use $hold_cells
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
set_dont_use $hold_cells

detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage $result/global_route_repaired.rpt

write_db $result/global_route_repaired.odb

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# With PIN_KEEPOUT set, the pin channels are blocked for other nets while the
# router runs (flow/pin_keepout.tcl). The release layout of 1.0 was routed
# without, and its database may not change.
set keepout {}
if {[info exists ::env(PIN_KEEPOUT)] && $::env(PIN_KEEPOUT)} {
    source flow/pin_keepout.tcl
    set keepout [pin_keepout_create]
}

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $result/route_drc.rpt -verbose 1

if {[llength $keepout]} {
    pin_keepout_destroy $keepout
}

write_db $result/detailed_route.odb

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The technology LEF holds no antenna rules, so this is expected to find none.
check_antennas -report_file $result/antenna.rpt

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Filler cells only, of every threshold voltage: decap cells placed after
# routing can break spacing to the wires already there.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# ------------------------------------------------------------------------------
# Final checks and views
# ------------------------------------------------------------------------------

check_placement -verbose

# The DEF is written before extraction, which drops the router's patches.
write_def     $final/$design.def
write_verilog $final/$design.v
write_db      $final/$design.odb

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, read at every corner of both modes.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/$design.spef
read_spef $final/$design.spef

report_stage $final/timing.rpt
