# ==============================================================================
# port_buffers.tcl : port buffers kept at their pins
# ==============================================================================

# Sourced by flow/place.tcl at the end of placement when PORT_BUFFERS_KEPT is
# set. Every signal port's net and the one buffer on it become dont_touch,
# and the buffer FIRM, so that the later stages neither move the buffer away
# from its pin nor put a cell between the pin and its buffer. Repair then
# buffers and sizes behind the port buffer, away from the edge.
#
# In the first build of the layouts with spare cells, hold repair after the
# tree put 268 hold cells on port nets (59 in the release layout). Their
# legalization pushed output buffers up to 12 um from their pins, and the
# routes of those nets ran up another pin's channel to reach their own pin,
# which the view check of the abstract failed (wires of coef_gain[1] in the
# channel of coef_taps[214]).

proc keep_port_buffers {} {
    set block [ord::get_db_block]
    set kept 0
    set skipped {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$bterm getNet]
        set iterms [$net getITerms]
        # A port with a single cell behind it: clk_smp and clk_mgmt meet
        # their clock multiplexers, which the tree step places itself.
        if {[llength $iterms] != 1} {
            lappend skipped [$bterm getName]
            continue
        }
        set inst [[lindex $iterms 0] getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend skipped [$bterm getName]
            continue
        }
        $net setDoNotTouch 1
        $inst setDoNotTouch 1
        $inst setPlacementStatus FIRM
        incr kept
    }
    puts "Port buffers kept at their pins: $kept, ports left out: [llength $skipped] [lsort $skipped]"
    if {$kept == 0} {
        error "no port buffer found"
    }
}

keep_port_buffers

# ------------------------------------------------------------------------------
# Held test input
# ------------------------------------------------------------------------------

# test_mode is held by case analysis in both modes, so repair never sees the
# slew of its buffer's net, which reaches both clock multiplexers and every
# scan output gate across the core. In the first 1.25 GHz layout with spare
# cells that net carried 76 fF of wire from a BUFx4f, and its loads saw up to
# 409 ps against the 320 ps limit. A timer that carries a held input's slew
# into the multiplexer's output then clocks the clk_mgmt registers up to
# 5 ps later than the layout tool, which is what the view check found in the
# timing models. The port buffer is made a BUFx16f, and each cluster of loads
# within HELD_NET_RADIUS um of each other gets a BUFx4f of its own.
proc port_buffer_of {port} {
    set block [ord::get_db_block]
    return [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
}

proc split_held_net {port driver_cell cluster_cell radius} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set buffer [port_buffer_of $port]
    $buffer setDoNotTouch 0
    $buffer setPlacementStatus PLACED
    replace_cell $buffer $driver_cell
    $buffer setDoNotTouch 1
    set net [[$buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] ok x y
            lappend loads [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
    set loads [lsort -real -index 1 $loads]
    set count 0
    while {[llength $loads]} {
        lassign [lindex $loads 0] seed seed_x seed_y
        set cluster {}
        set rest {}
        foreach load $loads {
            lassign $load iterm x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $radius} {
                lappend cluster $load
            } else {
                lappend rest $load
            }
        }
        set loads $rest
        set sum_x 0.0
        set sum_y 0.0
        set pins {}
        foreach load $cluster {
            lassign $load iterm x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        set size [llength $cluster]
        set cell [insert_buffer -buffer_cell $cluster_cell -load_pins $pins \
            -location [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]] \
            -buffer_name held_${port} -net_name held_${port}]
        set_dont_touch $cell
        incr count
    }
    puts "Held net of $port: [$buffer getName] as $driver_cell, $count cluster buffers"
    return $buffer
}

set held_buffer [split_held_net test_mode BUFx16f_ASAP7_75t_R BUFx4f_ASAP7_75t_R $::env(HELD_NET_RADIUS)]

estimate_parasitics -placement
detailed_placement
$held_buffer setPlacementStatus FIRM
check_placement -verbose
