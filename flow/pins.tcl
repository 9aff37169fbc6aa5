# ==============================================================================
# pins.tcl : port placement in the front-end pin order
# ==============================================================================

proc bus {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base index] && $base eq $name} {
            lappend bits [list $index [$bterm getName]]
        }
    }
    if {![llength $bits]} {
        error "no port bits of $name"
    }
    return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Ports go at an even pitch from one end of a segment to the other, each at
# the middle of its slot, on the nearest track of the layer (48 nm pitch and
# 12 nm offset on M4 and M5).
proc spread {ports layer edge from to} {
    set step [expr {($to - $from) / double([llength $ports])}]
    set die  [[ord::get_db_block] getDieArea]
    set i 0
    foreach port $ports {
        set along [expr {$from + ($i + 0.5) * $step}]
        set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
        switch $edge {
            north { set location [list $along [expr {[microns [$die yMax]] - 0.048}]] }
            south { set location [list $along [expr {[microns [$die yMin]] + 0.048}]] }
            west  { set location [list [expr {[microns [$die xMin]] + 0.048}] $along] }
        }
        set size [expr {$edge eq "west" ? {0.096 0.024} : {0.024 0.096}}]
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        incr i
    }
}

# ------------------------------------------------------------------------------
# North edge: tap, strobe, clock and coefficients
# ------------------------------------------------------------------------------

# tap_data in bit order, which interleaves by sample and then tributary, then
# the coefficient fields at the east end in the front-end's order. clk_smp and
# the strobe take the middle of the edge.
set north [concat [bus tap_data] \
    [bus coef_delay] [bus coef_taps] [bus coef_gain] [bus coef_phase] coef_valid]
set middle [expr {[llength $north] / 2}]
set north [linsert $north $middle clk_smp slot_start]

spread $north $::env(IO_PLACER_V) north $core_x [expr {$core_x + $core_w}]

# ------------------------------------------------------------------------------
# West edge: packet streams, resets and clk_mgmt
# ------------------------------------------------------------------------------

# Beside the bank band only, since the capture row meets the west core edge.
set west [concat [bus pkt_in_data] pkt_in_last pkt_in_valid pkt_in_ready \
    rst_mgmt_n clk_mgmt rst_smp_n \
    pkt_out_ready pkt_out_valid pkt_out_last [bus pkt_out_data]]

spread [lreverse $west] $::env(IO_PLACER_H) west $core_y \
    [expr {$capture_y - $::env(MACRO_PIN_HALO)}]

# ------------------------------------------------------------------------------
# South edge: test ports
# ------------------------------------------------------------------------------

# Chain c takes the c-th strip of flops from the west, so its scan_in and
# scan_out sit together under that strip and the wires to the chain's ends
# stay short. The test controls take the middle of the edge. Pins under a
# reference macro reach the logic over it on M5.
set south {}
foreach scan_in [bus scan_in] scan_out [bus scan_out] {
    lappend south $scan_in $scan_out
}
set middle [expr {[llength $south] / 2}]
set south [linsert $south $middle scan_clk test_mode scan_en]

spread $south $::env(IO_PLACER_V) south $core_x [expr {$core_x + $core_w}]
