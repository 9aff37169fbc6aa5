# ==============================================================================
# place.tcl : global placement, scan chains and placement repair
# ==============================================================================

source flow/setup.tcl

read_db $::env(FLOORPLAN_DB)
read_sdc constraints/$::env(SDC_SET)_func.sdc

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Clock wires are estimated on M5, where the tree will run, in place of the
# platform's far more resistive average.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

if {[info exists ::env(SPARE_PITCH)]} {
    source flow/spare.tcl
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source flow/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every port but the two functional clock pins meets a buffer and nothing
# else. The command leaves out the ports that the functional constraints hold
# constant, so the test controls, scan_clk and the scan outputs get theirs by
# hand. clk_smp and clk_mgmt each meet only their clock multiplexer.
buffer_ports

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The buffer stands just inside the core, next to its pin.
proc port_buffer {name cell} {
    set block [ord::get_db_block]
    set pin   [[$block findBTerm $name] getBBox]
    set core  [$block getCoreArea]
    set x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    set x [expr {min(max($x, [microns [$core xMin]]), [microns [$core xMax]] - 1.0)}]
    set y [expr {min(max($y, [microns [$core yMin]]), [microns [$core yMax]] - 1.0)}]
    set buffer [insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_ports $name]] \
        -location [list $x $y] -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
}

port_buffer scan_clk  BUFx12f_ASAP7_75t_SL
port_buffer scan_en   BUFx12f_ASAP7_75t_R
port_buffer test_mode BUFx4f_ASAP7_75t_R
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        port_buffer [$bterm getName] BUFx2_ASAP7_75t_R
    }
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement

repair_design

# A few weak drivers of wires that fan a sample window out to its lanes are
# within their slew limits but miss setup. They are sized here rather than
# left for the tree step.
repair_timing -setup

detailed_placement

# Legalizing moves some of the new buffers into crowded channels, which can
# undo their repair. A second pass on the legal placement mends those paths.
estimate_parasitics -placement
repair_timing -setup
detailed_placement

optimize_mirroring
global_connect
check_placement -verbose

if {[info exists ::env(PORT_BUFFERS_KEPT)]} {
    source flow/port_buffers.tcl
}

# ------------------------------------------------------------------------------
# Timing at the slow corner
# ------------------------------------------------------------------------------

estimate_parasitics -placement

set report $::env(RESULT_DIR)/timing.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
report_checks -corner slow -path_delay max -group_path_count 1000 -slack_max 0 -format end \
    -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 >> $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# ------------------------------------------------------------------------------
# Placed cells
# ------------------------------------------------------------------------------

# Standard cells exclude taps and endcaps. Utilization counts cells, taps and
# macros over the core.
set core_area [expr {[[$block getCoreArea] area] / double([$block getDbUnitsPerMicron])**2}]
set count [dict create cells 0 taps 0 macros 0 R 0 L 0 SL 0]
set area  [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size   [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron])**2}]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[string match TAPCELL* [$master getName]]} {
        set kind taps
    } else {
        set kind cells
        regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt
        dict incr count $vt
    }
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + $size}]
}

set summary [open $::env(RESULT_DIR)/summary.rpt w]
puts $summary [format "placed standard cells  %7d  %9.1f um2" [dict get $count cells] [dict get $area cells]]
puts $summary [format "taps and endcaps       %7d  %9.1f um2" [dict get $count taps] [dict get $area taps]]
puts $summary [format "macros                 %7d  %9.1f um2" [dict get $count macros] [dict get $area macros]]
puts $summary [format "core                            %9.1f um2" $core_area]
puts $summary [format "utilization            %7.1f %%" \
    [expr {100 * ([dict get $area cells] + [dict get $area taps] + [dict get $area macros]) / $core_area}]]
foreach vt {R L SL} {
    puts $summary [format "cells of Vt %-3s        %7d  %5.1f %%" $vt [dict get $count $vt] \
        [expr {100.0 * [dict get $count $vt] / [dict get $count cells]}]]
}
close $summary

write_db      $::env(RESULT_DIR)/$::env(DESIGN_NAME).odb
write_def     $::env(RESULT_DIR)/$::env(DESIGN_NAME).def
write_verilog $::env(RESULT_DIR)/$::env(DESIGN_NAME).v
