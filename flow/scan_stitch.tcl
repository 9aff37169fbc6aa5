# ==============================================================================
# scan_stitch.tcl : scan chains by location after global placement
# ==============================================================================

set block     [ord::get_db_block]
set db        [ord::get_db]
set chains    $::env(SCAN_CHAINS)
set test_mode [[$block findBTerm test_mode] getNet]

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Takes an output port off the constant that synthesis tied it to, and gives
# it a net of its own. A driver left without readers goes with its net.
proc detach_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old   [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set readers [llength [$old getBTerms]]
        set drivers {}
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr readers
            }
        }
        if {$readers == 0} {
            foreach inst $drivers {
                odb::dbInst_destroy $inst
            }
            odb::dbNet_destroy $old
        }
    }
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_gated"]
    }
    $bterm connect $net
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Scan flops by clock domain
# ------------------------------------------------------------------------------

# The clock that reaches each CLK pin in the functional mode tells its tree.
# A chain holds flops of one tree only, so no lock-up latch is needed.
set flops [dict create clk_smp {} clk_mgmt {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]
    if {[llength $clocks] != 1 || ![dict exists $flops $clocks]} {
        error "scan flop [$inst getName] is clocked by '$clocks'"
    }
    lassign [centre $inst] x y
    dict lappend flops $clocks [list $x $y $inst]
}

set total [expr {[llength [dict get $flops clk_smp]] + [llength [dict get $flops clk_mgmt]]}]
set mgmt_chains [expr {max(1, round($chains * [llength [dict get $flops clk_mgmt]] / double($total)))}]
set domain_chains [dict create clk_mgmt $mgmt_chains clk_smp [expr {$chains - $mgmt_chains}]]

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Each domain's flops are cut into vertical strips of equal count, west to
# east. A chain climbs the west half of its strip and comes back down the east
# half, so it starts and ends near the south edge where the scan pins are.
# Synchronizer flops stayed plain in the swap, so no chain holds or ends on one.
set order {}
foreach domain {clk_mgmt clk_smp} {
    set members [lsort -integer -index 0 [dict get $flops $domain]]
    set count   [dict get $domain_chains $domain]
    set size    [expr {[llength $members] / double($count)}]
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {int(round($strip * $size))}]
        set last  [expr {int(round(($strip + 1) * $size)) - 1}]
        set part  [lrange $members $first $last]
        set half  [expr {[llength $part] / 2}]
        set up    [lsort -integer -index 1 [lrange $part 0 $half-1]]
        set down  [lsort -integer -decreasing -index 1 [lrange $part $half end]]
        lappend order [list $domain [lmap member [concat $up $down] { lindex $member 2 }]]
    }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set and_master   [$db findMaster AND2x2_ASAP7_75t_R]
set listing      [open $::env(RESULT_DIR)/scan_chains.txt w]
set scan_enables {}
set chain        0
foreach entry $order {
    lassign $entry domain members

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
        lappend scan_enables [concat [centre $inst] [$inst findITerm SE]]
        [$inst findITerm SI] connect $previous
        set previous [net_of [$inst findITerm QN] "scan_${chain}_[$inst getId]"]
    }

    # The scan output stays low unless test_mode is high. An AND gate takes the
    # place of the constant that synthesis left on the port. It sits beside the
    # last flop, so that the wire to the pin loads the gate and not the flop's
    # functional output.
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect [detach_port "scan_out\[$chain\]"]
    $gate setLocation {*}[[lindex $members end] getLocation]
    $gate setPlacementStatus PLACED

    puts $listing "chain $chain $domain [llength $members]: [lmap inst $members { $inst getName }]"
    puts [format "Scan chain %2d: %-8s %5d flops" $chain $domain [llength $members]]
    incr chain
}
close $listing

# ------------------------------------------------------------------------------
# scan_en tree
# ------------------------------------------------------------------------------

# Buffers for one level of the tree: the loads are cut into columns by x and
# each column into groups by y, and each group gets a buffer at its centre.
# Returns the new buffers' inputs as loads for the level above.
proc buffer_level {loads master fanout level} {
    set block   [ord::get_db_block]
    set groups  [expr {int(ceil([llength $loads] / double($fanout)))}]
    set columns [expr {max(1, min($groups, int(round(sqrt(2.0 * $groups)))))}]
    set column_size [expr {int(ceil([llength $loads] / double($columns)))}]
    set sorted  [lsort -integer -index 0 $loads]
    set inputs  {}
    set index   0
    for {set start 0} {$start < [llength $sorted]} {incr start $column_size} {
        set column [lsort -integer -index 1 [lrange $sorted $start [expr {$start + $column_size - 1}]]]
        set per_column [expr {int(ceil([llength $column] / double($fanout)))}]
        set group_size [expr {int(ceil([llength $column] / double($per_column)))}]
        for {set head 0} {$head < [llength $column]} {incr head $group_size} {
            set group  [lrange $column $head [expr {$head + $group_size - 1}]]
            set x      [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / [llength $group]}]
            set y      [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
            set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$index"]
            set net    [odb::dbNet_create $block "scan_en_${level}_$index"]
            [$buffer findITerm Y] connect $net
            foreach load $group {
                [lindex $load 2] connect $net
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend inputs [list $x $y [$buffer findITerm A]]
            incr index
        }
    }
    return $inputs
}

# The tree is built here by location, since repairs leave alone a net that
# is constant in the functional mode. The clock gates' test enables stay on
# the root net.
set fanout $::env(SCAN_EN_FANOUT)
set loads  $scan_enables
set level  0
while {[llength $loads] > $fanout} {
    set master [$db findMaster [expr {$level == 0 ? "BUFx4f_ASAP7_75t_R" : "BUFx12f_ASAP7_75t_R"}]]
    set loads  [buffer_level $loads $master $fanout $level]
    puts "scan_en tree level $level: [llength $loads] buffers"
    incr level
}
set scan_en [port_net scan_en]
foreach load $loads {
    [lindex $load 2] connect $scan_en
}

# Tie cells that fed only the scan outputs are left without readers.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set readers 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            incr readers [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$readers == 0} {
        odb::dbInst_destroy $inst
    }
}
