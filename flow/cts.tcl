# ==============================================================================
# cts.tcl : clock trunk, regional trees and post-tree repair
# ==============================================================================

source flow/setup.tcl
source flow/shift_mode.tcl

read_db $::env(PLACE_DB)

set sdc constraints/$::env(SDC_SET)_func.sdc
read_sdc -mode func $sdc

# Clock nets above the leaves are routed on M5 to M7, whose resistance is about
# half that of the lower layers, so the trunk and the upper tree levels are
# estimated there too.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M7
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc clean_name {name} {
    return [string map {\\ {}} $name]
}

proc find_instance {pattern master_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [clean_name [$inst getName]]] &&
            [string match $master_pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "one instance of $master_pattern as $pattern expected, [llength $found] found"
    }
    return [lindex $found 0]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] drives no net"
}

proc input_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc sta_pins {iterms} {
    return [lmap iterm $iterms {get_pins [$iterm getName /]}]
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [microns $x] [microns $y]]
}

proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [pin_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Late arrival of a rising clock edge at a pin, in ps, at one corner.
proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] ($corner)"
    }
    return $late
}

proc mean_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [arrival $pin $corner]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# ------------------------------------------------------------------------------
# Macro pins on the M4 tracks
# ------------------------------------------------------------------------------

# The router reaches a macro's M4 pins only where an M4 track runs through
# their centres. A macro whose pins miss the tracks (the turned reference
# macros, whose height is no multiple of the track pitch) is raised by the
# few nanometres that put them on, which keeps it on its supply straps.
set m4_grid  [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
set m4_start [lindex [$m4_grid getGridY] 0]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - $m4_start}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set offsets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        if {[[$shape getTechLayer] getName] ne "M4"} {
            continue
        }
        set box    [$iterm getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set offset [expr {($m4_start - $centre) % $m4_pitch}]
        if {$offset > $m4_pitch / 2} {
            set offset [expr {$offset - $m4_pitch}]
        }
        dict incr offsets $offset
    }
    if {[dict size $offsets] != 1} {
        error "pins of [$inst getName] need [dict size $offsets] different moves onto the M4 tracks"
    }
    set offset [lindex [dict keys $offsets] 0]
    if {$offset != 0} {
        lassign [$inst getLocation] x y
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + $offset}]
        $inst setPlacementStatus $status
        puts [format "Macro %s raised by %.3f um onto the M4 tracks" \
            [clean_name [$inst getName]] [microns $offset]]
    }
}

# ------------------------------------------------------------------------------
# Clock structure
# ------------------------------------------------------------------------------

set root_mux [find_instance u_clkmux_smp.* AO22*]
set mgmt_mux [find_instance u_clkmux_mgmt.* AO22*]

# Buffers that placement repair put on the clock nets come out, so that the
# trunk and the tree builder see every sink.
proc clock_buffers {net} {
    set found {}
    foreach iterm [input_pins $net] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            lappend found $inst
            set found [concat $found [clock_buffers [output_net $inst]]]
        }
    }
    return $found
}
set placed_buffers {}
foreach inst [concat [list $root_mux $mgmt_mux] [lmap region {capture bank refine output} {
        find_instance u_cg_$region.* ICG*}]] {
    set placed_buffers [concat $placed_buffers [clock_buffers [output_net $inst]]]
}
if {[llength $placed_buffers]} {
    puts "Removing [llength $placed_buffers] buffers from the clock nets"
    remove_buffers [lmap inst $placed_buffers {$inst getName}]
}

set root_net [output_net $root_mux]

set regions {capture bank refine output}
foreach region $regions {
    set gate($region) [find_instance u_cg_$region.* ICG*]
    set gate_net($region) [output_net $gate($region)]
    if {[[$gate($region) findITerm CLK] getNet] ne $root_net} {
        error "u_cg_$region is not clocked from [$root_net getName]"
    }
}

# A unit's own gate on the root net is treated as one more region, named
# after its unit, with its own tap.
foreach iterm [input_pins $root_net] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]] ||
        $inst in [lmap region $regions {set gate($region)}]} {
        continue
    }
    set region [string range [lindex [split [clean_name [$inst getName]] .] 0] 2 end]
    lappend regions $region
    set gate($region) $inst
    set gate_net($region) [output_net $inst]
    puts "Gate [clean_name [$inst getName]] on the root becomes region $region"
}

# SRAM clock pins come off the nets before the tree, so that the tree builder
# makes no separate macro tree, and go back on their region's tree after it.
set srams {}
foreach region $regions {
    foreach iterm [input_pins $gate_net($region)] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend srams [list $region $iterm]
        }
    }
}
puts "SRAM clock pins: [llength $srams]"

# Ungated group: every register on the root net beside the gates
set ungated {}
foreach iterm [input_pins $root_net] {
    if {[$iterm getInst] ni [lmap region $regions {set gate($region)}]} {
        lappend ungated $iterm
    }
}
puts "Ungated sinks: [llength $ungated]"

# ------------------------------------------------------------------------------
# SRAM clock pins off
# ------------------------------------------------------------------------------

foreach sram $srams {
    [lindex $sram 1] disconnect
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

set core [$block getCoreArea]

# The trunk runs along the bottom edge of the capture row, clear of the macro
# halos.
set capture_bottom 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_capture.* [clean_name [$inst getName]]]} {
        set capture_bottom [expr {min($capture_bottom, [microns [[$inst getBBox] yMin]])}]
    }
}
set trunk_y [expr {$capture_bottom - 2.0}]

foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq "clk_smp"} {
        set pin_box [$bterm getBBox]
    }
}
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set top_y [microns [$core yMax]]

# Scan multiplexer and root buffer at the pin
place_inst -name [$root_mux getName] -location [list $pin_x [expr {$top_y - 1.5}]]
set root_buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL \
    -load_pins [sta_pins [input_pins $root_net]] \
    -location [list $pin_x [expr {$top_y - 3.0}]] \
    -buffer_name clk_smp_root -net_name clk_smp_root]

# Taps at the region centroids. Each regional gate stands at its tap, and the
# ungated group gets a buffer there in place of a gate.
set trunk_net [output_net [$block findInst [get_full_name $root_buffer]]]
foreach region $regions {
    set tap_x($region) [lindex [centroid [input_pins $gate_net($region)]] 0]
    place_inst -name [$gate($region) getName] -location [list $tap_x($region) $trunk_y]
}
set tap_x(ungated) [lindex [centroid $ungated] 0]
set ungated_buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL \
    -load_pins [sta_pins $ungated] \
    -location [list $tap_x(ungated) $trunk_y] \
    -buffer_name clk_smp_ungated -net_name clk_smp_ungated]
set ungated_net [output_net [$block findInst [get_full_name $ungated_buffer]]]

# Centre trunk buffer under the pin. Taps beyond its reach hang on a trunk
# buffer of their side, placed at the mean of those taps.
set centre_buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL \
    -load_pins [sta_pins [input_pins $trunk_net]] \
    -location [list $pin_x $trunk_y] \
    -buffer_name clk_smp_trunk_centre -net_name clk_smp_trunk]

set reach 30.0
foreach side {west east} {
    set side_pins($side) {}
    set side_taps($side) {}
}
foreach region [concat $regions ungated] {
    if {$region eq "ungated"} {
        set pin [get_pins [get_full_name $ungated_buffer]/A]
    } else {
        set pin [get_pins [$gate($region) getName]/CLK]
    }
    set offset [expr {$tap_x($region) - $pin_x}]
    set side centre
    if {$offset < -$reach} {
        set side west
    } elseif {$offset > $reach} {
        set side east
    }
    if {$side ne "centre"} {
        lappend side_pins($side) $pin
        lappend side_taps($side) $tap_x($region)
    }
    puts [format "Tap %-8s x %6.1f um, trunk buffer %s" $region $tap_x($region) $side]
}
foreach side {west east} {
    if {[llength $side_pins($side)]} {
        set x [expr {[tcl::mathop::+ {*}$side_taps($side)] / [llength $side_taps($side)]}]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $side_pins($side) \
            -location [list $x $trunk_y] \
            -buffer_name clk_smp_trunk_$side -net_name clk_smp_trunk_$side
    }
}

detailed_placement

# ------------------------------------------------------------------------------
# Regional trees
# ------------------------------------------------------------------------------

# The trunk is built above by hand, so only the nets below the taps get trees.
set tree_nets [concat [lmap region $regions {set gate_net($region)}] \
    [list $ungated_net [output_net $mgmt_mux]]]

# Gates inside a region need their own nets listed, or they get no tree.
proc inner_gates {net} {
    set found {}
    foreach iterm [input_pins $net] {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend found [output_net $inst]
            set found [concat $found [inner_gates [output_net $inst]]]
        }
    }
    return $found
}
foreach net $tree_nets {
    set tree_nets [concat $tree_nets [inner_gates $net]]
}
set tree_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
    BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] -buf_list $tree_cells \
    -max_skew 20 -no_tree_balance

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc region_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [input_pins $net] {
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} {
                lappend pending [output_net $inst]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc tree_nets {net} {
    set nets [list $net]
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [input_pins $net] {
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend pending [output_net $inst]
                lappend nets [output_net $inst]
            }
        }
    }
    return $nets
}

set region_net(ungated) $ungated_net
foreach region $regions {
    set region_net($region) $gate_net($region)
}

proc region_mean {region corner} {
    set pins [sta_pins [region_sinks $::region_net($region)]]
    return [mean_arrival $pins $corner]
}

# ------------------------------------------------------------------------------
# SRAM clock pins on the register trees
# ------------------------------------------------------------------------------

# Each SRAM clock pin joins the tree net, near the macro, whose arrival comes
# closest to 30 ps ahead of its region's registers. That covers most of the
# macros' hold time without hold buffers on their inputs.
set sram_lead 30.0
set sram_nets {}
foreach sram $srams {
    lassign $sram region iterm
    set target [expr {[region_mean $region slow] - $sram_lead}]
    lassign [pin_location $iterm] sram_x sram_y
    set best ""
    set best_cost 1e9
    foreach net [tree_nets $region_net($region)] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [pin_location $driver] x y
        set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
        set time [arrival [get_pins [$driver getName /]] slow]
        set cost [expr {abs($time + 0.1 * $distance - $target) + 0.2 * $distance}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    $iterm connect $best
    lappend sram_nets $best
}
estimate_parasitics -placement

# An SRAM clock pin is a load of 25 fF, which the tree builder did not see
# when it sized the net's driver. With SRAM_NET_LOAD_PER_DRIVE set (fF for
# each unit of drive strength), the driver of every net that took SRAM pins
# becomes the smallest tree cell that carries the net's load at that rate. In
# the 1.25 GHz layout with spare cells, both capture SRAMs of a pair landed
# on a BUFx4 net of 74 fF, 81 ps, which put 16 capture registers past the
# 350 ps insertion limit.
proc net_load {net} {
    with_output_to_variable text [list report_net -digits 2 [$net getName]]
    if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> load]} {
        error "no load found for [$net getName]"
    }
    return $load
}
if {[info exists ::env(SRAM_NET_LOAD_PER_DRIVE)]} {
    foreach net [lsort -unique $sram_nets] {
        set driver [[$net getFirstOutput] getInst]
        set cell   [[$driver getMaster] getName]
        if {$cell ni $tree_cells} {
            continue
        }
        set load [net_load $net]
        set want [lindex $tree_cells end]
        foreach candidate $tree_cells {
            regexp {BUFx([0-9]+)} $candidate -> strength
            if {$strength * $::env(SRAM_NET_LOAD_PER_DRIVE) >= $load} {
                set want $candidate
                break
            }
        }
        regexp {BUFx([0-9]+)} $cell -> have
        regexp {BUFx([0-9]+)} $want -> need
        if {$need > $have} {
            puts [format "SRAM net %s: %.1f fF, %s to %s" [$net getName] $load $cell $want]
            replace_cell $driver $want
        }
    }
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Region depths
# ------------------------------------------------------------------------------

# Every region takes the depth of the deepest one, by delay cells in front of
# its gate (or the ungated group's tap buffer). Depths are judged at the slow
# corner, where the insertion budget applies. Each cell is tried in every
# size below and keeps the one that comes closest.
set delay_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
foreach region [concat $regions ungated] {
    set depth($region) [region_mean $region slow]
}
set deepest [tcl::mathfunc::max {*}[lmap region [array names depth] {set depth($region)}]]

foreach region [concat $regions ungated] {
    if {$region eq "ungated"} {
        set head [$block findInst [get_full_name $ungated_buffer]]
        set head_pin A
    } else {
        set head $gate($region)
        set head_pin CLK
    }
    set count 0
    while {$deepest - $depth($region) > 12.0 && $count < 8} {
        lassign [pin_location [$head findITerm $head_pin]] x y
        set cell [insert_buffer -buffer_cell [lindex $delay_cells 0] \
            -load_pins [list [get_pins [$head getName]/$head_pin]] \
            -location [list $x $y] \
            -buffer_name clk_delay_$region -net_name clk_delay_$region]
        set best_cell ""
        set best_gap 1e9
        foreach master $delay_cells {
            replace_cell $cell $master
            estimate_parasitics -placement
            set time [region_mean $region slow]
            if {abs($deepest - $time) < $best_gap} {
                set best_cell $master
                set best_gap [expr {abs($deepest - $time)}]
                set best_time $time
            }
        }
        if {$best_gap >= abs($deepest - $depth($region))} {
            remove_buffers [list $cell]
            estimate_parasitics -placement
            break
        }
        replace_cell $cell $best_cell
        set depth($region) $best_time
        incr count
    }
    estimate_parasitics -placement
    set depth($region) [region_mean $region slow]
    puts [format "Region %-8s mean arrival %6.1f ps at SS after %d delay cells" \
        $region $depth($region) $count]
}

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Constraints with the tree built
# ------------------------------------------------------------------------------

# Port delays count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_sdc -mode func $sdc
set_propagated_clock [all_clocks]

read_shift_mode

# ------------------------------------------------------------------------------
# clk_mgmt depth
# ------------------------------------------------------------------------------

balance_clk_mgmt -placement

detailed_placement
estimate_parasitics -placement

# The tree stays as built through the repairs below.
foreach net [concat [list $root_net] [tree_nets $trunk_net] [tree_nets [output_net $mgmt_mux]]] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
        set_dont_touch [[$driver getInst] getName]
    }
}
foreach region $regions {
    set_dont_touch [$gate($region) getName]
}

# Latencies one scene at a time: over several, the report sets the early
# arrival of the fast corner against the late arrival of the slow one.
estimate_parasitics -placement
foreach scene {slow fast shift_slow shift_fast} {
    report_clock_latency -scenes $scene -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set setup_margin 5
set hold_margin  10

repair_design
repair_timing -setup -setup_margin $setup_margin

# The input taps need about 60 ps of hold delay at the fast corner, because
# their budget starts at the mean register arrival with no common clock path.
# The kit's hold cells, which the synthesis dont-use list bars with the other
# weak cells, are freed for this repair alone.
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin

# The weakest hold cells can miss the slew limit on a long net, so the limits
# are mended and hold is checked once more.
repair_design
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
set_dont_use $hold_cells

detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement

set report $::env(RESULT_DIR)/timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 >> $report
report_checks -scenes slow -path_delay min -group_path_count 5 -digits 1 >> $report
report_checks -scenes {shift_slow shift_fast} -path_delay min -group_path_count 5 -digits 1 >> $report
foreach scene {slow fast shift_slow shift_fast} {
    report_clock_latency -scenes $scene -digits 1 >> $report
}
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

write_db      $::env(RESULT_DIR)/$::env(DESIGN_NAME).odb
write_def     $::env(RESULT_DIR)/$::env(DESIGN_NAME).def
write_verilog $::env(RESULT_DIR)/$::env(DESIGN_NAME).v
