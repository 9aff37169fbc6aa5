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
