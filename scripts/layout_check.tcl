# ==============================================================================
# layout_check.tcl : placed design held to floorplan and scan targets
# ==============================================================================

# Run as: openroad -exit -no_init scripts/layout_check.tcl with SKE_DEF set to a
# placed DEF and PLATFORM_DIR to the kit's platform folder. Prints one line a
# check and ends with "N passed, N failed"; exits 1 on any failure.

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(SKE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc judge {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "PASS %-26s %s" $name $detail]
    } else {
        incr failed
        puts [format "FAIL %-26s %s" $name $detail]
    }
}

proc clean_name {name} {
    return [string map {\\ {}} $name]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_w  [um [$die dx]]
set die_h  [um [$die dy]]
set core_w [um [$core dx]]
set core_h [um [$core dy]]
set ratio  [expr {$core_w / $core_h}]
judge outline_aspect [expr {abs($ratio - 2.0) <= 0.04}] \
    [format "core %.2f x %.2f um, ratio %.3f (2:1, long side north)" $core_w $core_h $ratio]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macros {}
# Spare cells for metal-only changes (spare_*) are left out of the
# utilization and the scan figures by name, and their area is reported.
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match "spare_*" [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spare_count
    } elseif {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
judge macro_count [expr {[llength $macros] == 12}] "[llength $macros] macros"

# Capture set A faces east (mirrored), set B west; the reference, score and
# tap-table macros are unturned, with their pins to the west.
set orientation_faults {}
set grid_faults {}
set edge_faults {}
set capture_y {}
foreach inst $macros {
    set name   [clean_name [$inst getName]]
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    switch -glob -- "$master $name" {
        "fakeram7_64x256 *u_sram_even*" { set want MY }
        "fakeram7_64x256 *u_sram_odd*"  { set want R0 }
        "fakeram_256x64 *"          { set want R0 }
        default                     { set want R0 }
    }
    if {$orient ne $want} {
        lappend orientation_faults "$name $orient (want $want)"
    }
    set box [$inst getBBox]
    set grid [expr {max(1, $dbu / 1000)}]
    foreach value [list [$box xMin] [$box yMin]] {
        if {$value % $grid != 0} {
            lappend grid_faults $name
        }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend edge_faults $name
    }
    if {![string match "FIRM" [$inst getPlacementStatus]] && ![string match "*FIXED*" [$inst getPlacementStatus]]} {
        lappend edge_faults "$name [$inst getPlacementStatus]"
    }
    if {$master eq "fakeram7_64x256"} {
        lappend capture_y [um [$box yMax]]
    }
    if {$master eq "fakeram_256x64" && [$box yMin] != [$core yMin]} {
        lappend edge_faults "$name off the south core edge"
    }
}
judge macro_orientation [expr {[llength $orientation_faults] == 0}] [join $orientation_faults ", "]
judge macro_grid        [expr {[llength $grid_faults] == 0}] "origins on the 1 nm manufacturing grid [join $grid_faults ,]"
judge macro_inside_core [expr {[llength $edge_faults] == 0}] [join $edge_faults ", "]
judge capture_row       [expr {[llength [lsort -unique $capture_y]] == 1}] "capture tops at [lsort -unique $capture_y] um"

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Every macro carries a halo, and no standard cell lies inside one.
set halo_faults {}
foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        lappend halo_faults "[clean_name [$inst getName]] has no halo"
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - [$halo xMin]}]
    set y0 [expr {[$box yMin] - [$halo yMin]}]
    set x1 [expr {[$box xMax] + [$halo xMax]}]
    set y1 [expr {[$box yMax] + [$halo yMax]}]
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
            continue
        }
        set cell [$other getBBox]
        if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
            lappend halo_faults "[clean_name [$other getName]] in the halo of [clean_name [$inst getName]]"
            break
        }
    }
}
judge macro_halos [expr {[llength $halo_faults] == 0}] [join [lrange $halo_faults 0 4] ", "]

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]
set floor_min 50.0
set floor_max [expr {[info exists ::env(SKE_UTIL_MAX)] ? $::env(SKE_UTIL_MAX) : 54.0}]
judge utilization [expr {$utilization >= $floor_min && $utilization <= $floor_max}] \
    [format "%.1f %% (cells %.0f um2, macros %.0f um2), window %.0f to %.0f %%" \
        $utilization $cell_area $macro_area $floor_min $floor_max]
if {$spare_count > 0} {
    puts [format "NOTE spare cells left out: %d cells, %.1f um2, %.2f %% of the core" \
        $spare_count $spare_area [expr {100.0 * $spare_area / ($core_w * $core_h)}]]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc pin_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] >= [$die yMax]} { return north }
            if {[$box yMin] <= [$die yMin]} { return south }
            if {[$box xMin] <= [$die xMin]} { return west }
            if {[$box xMax] >= [$die xMax]} { return east }
        }
    }
    return none
}

proc pin_position {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return {0 0}
}

set side_faults {}
set positions [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    switch -glob -- $name {
        tap_data* - slot_start - coef_* - clk_smp { set want north }
        pkt_* - rst_* - clk_mgmt                  { set want west }
        scan_* - test_mode                        { set want south }
        default                                   { set want unknown }
    }
    set side [pin_side $bterm]
    if {$side ne $want} {
        lappend side_faults "$name on $side (want $want)"
    }
    dict set positions $name [pin_position $bterm]
}
judge pin_sides [expr {[llength $side_faults] == 0}] [join [lrange $side_faults 0 5] ", "]

# The north edge carries the tap in bit order from the west, then the
# coefficient fields in their order, each in ascending bits.
set order {}
for {set bit 0} {$bit < 768} {incr bit} { lappend order "tap_data\[$bit\]" }
set coefficient_order {}
foreach {field width} {coef_delay 12 coef_taps 252 coef_gain 24 coef_phase 24} {
    for {set bit 0} {$bit < $width} {incr bit} { lappend coefficient_order "$field\[$bit\]" }
}
lappend coefficient_order coef_valid
set order_faults {}
foreach sequence [list $order $coefficient_order] {
    set last -1
    foreach name $sequence {
        if {![dict exists $positions $name]} {
            lappend order_faults "$name missing"
            continue
        }
        set x [lindex [dict get $positions $name] 0]
        if {$x <= $last} {
            lappend order_faults "$name out of order"
        }
        set last $x
    }
}
set tap_east  [lindex [dict get $positions "tap_data\[767\]"] 0]
set coef_west [lindex [dict get $positions "coef_delay\[0\]"] 0]
if {$coef_west <= $tap_east} {
    lappend order_faults "coefficient pins not east of the tap"
}
set clock_x [lindex [dict get $positions clk_smp] 0]
set middle  [expr {([$die xMin] + [$die xMax]) / 2}]
if {abs($clock_x - $middle) > 20 * $dbu} {
    lappend order_faults "clk_smp [format %.1f [um [expr {$clock_x - $middle}]]] um off the middle"
}
judge pin_order [expr {[llength $order_faults] == 0}] [join [lrange $order_faults 0 5] ", "]

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set config [open flow/config.mk]
set settings [read $config]
close $config
set top_layer none
regexp -line {^export\s+MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> top_layer
judge routing_layers [expr {$top_layer eq "M7"}] "signal routing up to $top_layer (M1 to M7)"

set wire_faults {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [[$decoder getLayer] getName]
        if {$layer in {M8 M9}} {
            lappend wire_faults "[$net getName] on $layer"
            break
        }
    }
}
judge signal_layers [expr {[llength $wire_faults] == 0}] [join [lrange $wire_faults 0 4] ", "]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Each chain is followed from its scan_in port to the SI pin of the next scan
# flip-flop, through the buffers and inverters that repair put on the way, and
# from the last flip-flop through the test_mode gate to its scan_out port.
proc next_in_chain {net} {
    set frontier [list $net]
    for {set level 0} {$level < 8 && [llength $frontier] > 0} {incr level} {
        set following {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set cell   [$iterm getInst]
                set pin    [[$iterm getMTerm] getName]
                set master [[$cell getMaster] getName]
                if {$pin eq "SI"} {
                    return [list flop $cell]
                }
                if {[regexp {^(BUF|HB|INV|AND2)} $master]} {
                    set output [$cell findITerm Y]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend following [$output getNet]
                    }
                }
            }
            foreach bterm [$current getBTerms] {
                if {[string match "scan_out*" [$bterm getName]]} {
                    return [list port $bterm]
                }
            }
        }
        set frontier $following
    }
    return [list none NULL]
}

proc clock_root {inst} {
    set pin [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} {
            return none
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return port
        }
        set cell [$driver getInst]
        set name [clean_name [$cell getName]]
        if {[string match "u_clkmux_smp*" $name]} { return clk_smp }
        if {[string match "u_clkmux_mgmt*" $name]} { return clk_mgmt }
        set next ""
        foreach input {A CLK} {
            set candidate [$cell findITerm $input]
            if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
                set next $candidate
                break
            }
        }
        if {$next eq ""} {
            return none
        }
        set pin $next
    }
    return none
}

set lengths [dict create clk_smp {} clk_mgmt {}]
set chain_faults {}
set stitched 0
for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        lappend chain_faults "scan_in\[$chain\] missing"
        continue
    }
    set net [$port getNet]
    set length 0
    set roots {}
    set ending none
    while {$length < 20000} {
        lassign [next_in_chain $net] kind item
        if {$kind ne "flop"} {
            set ending $kind
            if {$kind eq "port" && [$item getName] ne "scan_out\[$chain\]"} {
                set ending "port [$item getName]"
            }
            break
        }
        incr length
        lappend roots [clock_root $item]
        set last_name [clean_name [$item getName]]
        set net [[$item findITerm QN] getNet]
    }
    incr stitched $length
    set root [lsort -unique $roots]
    if {$ending ne "port"} {
        lappend chain_faults "chain $chain ends at $ending after $length flip-flops"
    } elseif {[llength $root] != 1 || $root ni {clk_smp clk_mgmt}} {
        lappend chain_faults "chain $chain mixes clock roots $root"
    } else {
        dict lappend lengths $root $length
    }
    if {$length > 0 && ([string match "*u_sync*" $last_name] || [string match "*first_stage*" $last_name])} {
        lappend chain_faults "chain $chain ends on a synchronizer"
    }
}
judge scan_chains [expr {[llength $chain_faults] == 0}] \
    "16 chains, $stitched flip-flops [join [lrange $chain_faults 0 3] {, }]"

# Chains of one clock tree are balanced among themselves. The clk_mgmt tree
# has fewer flip-flops than one clk_smp chain, so its chain is shorter.
set balance_faults {}
foreach root {clk_smp clk_mgmt} {
    set group [dict get $lengths $root]
    if {[llength $group] == 0} {
        lappend balance_faults "no $root chain"
        continue
    }
    set shortest [tcl::mathfunc::min {*}$group]
    set longest  [tcl::mathfunc::max {*}$group]
    if {$longest - $shortest > max(2, $longest / 50)} {
        lappend balance_faults "$root chains $shortest to $longest"
    }
    lappend balance_summary "$root [llength $group] chains of $shortest to $longest"
}
judge scan_balance [expr {[llength $balance_faults] == 0}] \
    "[join $balance_summary {, }] [join $balance_faults {, }]"

set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "DFF*" $master] && ![string match "spare_*" [$inst getName]]} {
        set name [clean_name [$inst getName]]
        if {![string match "*u_sync*" $name] && ![string match "*first_stage*" $name] && ![string match "*second_stage*" $name]} {
            lappend plain $name
        }
    }
}
judge scan_coverage [expr {[llength $plain] == 0}] \
    "flip-flops left off the chains outside the synchronizers: [llength $plain] [lrange $plain 0 3]"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
