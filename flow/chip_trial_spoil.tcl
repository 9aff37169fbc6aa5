# ==============================================================================
# chip_trial_spoil.tcl : routed trial spoiled three ways, then checked
# ==============================================================================

source flow/chip_trial_shapes.tcl

read_db $::env(CHIP_TRIAL_DB)

set tech  [[ord::get_db] getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set r0    [$block findInst u_r0]
set my    [$block findInst u_my]
set top   [[$r0 getBBox] yMax]

proc add_path {net layer x ylo yhi} {
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath [$::tech findLayer $layer] ROUTED
    $encoder addPoint $x $ylo
    $encoder addPoint $x $yhi
    $encoder end
}

proc pin_x {inst pin} {
    lassign [lindex [iterm_shapes [$inst findITerm $pin]] 0] layer xlo ylo xhi yhi
    return [expr {($xlo + $xhi) / 2}]
}

# Open: one bus bit loses its wire
odb::dbWire_destroy [[$block findNet {r0_tap_data[100]}] getWire]

# North channel: a scan wire on the M5 track nearest the middle of the gap
# between the instances
set gap_x [expr {([[$r0 getBBox] xMax] + [[$my getBBox] xMin]) / 2}]
set track [expr {[dbu 0.012] + round(($gap_x - [dbu 0.012]) / double([dbu 0.048])) * [dbu 0.048]}]
add_path [$block findNet scan_en] M5 $track [expr {$top + [dbu 0.2]}] [expr {[$die yMax] - [dbu 0.2]}]

# Short: a bus bit laid over its neighbour's wire
add_path [$block findNet {r0_tap_data[0]}] M5 [pin_x $r0 {tap_data[1]}] [expr {$top + [dbu 0.2]}] [$die yMax]

source flow/chip_trial_check.tcl
