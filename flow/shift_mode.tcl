# ==============================================================================
# shift_mode.tcl : shift-mode timing and the clk_mgmt tree depth
# ==============================================================================

# ------------------------------------------------------------------------------
# Shift mode
# ------------------------------------------------------------------------------

# With test_mode high both clock trees run from scan_clk, so the paths between
# them become hold paths of one clock. Once the trees are built, the shift mode
# joins the functional one, and every repair then keeps both. The functional
# constraints must have been read with -mode func, or the first new mode takes
# their place. The parasitics are estimated before the constraints are read, so
# that the port delays count from the true mean arrival of scan_clk.
proc read_shift_mode {} {
    set_mode shift
    foreach corner {slow fast} {
        define_scene shift_$corner -mode shift -liberty $::corner_libs($corner)
    }
    estimate_parasitics -placement
    read_sdc -mode shift constraints/$::env(SDC_SET)_shift.sdc
    set_propagated_clock [all_clocks]
    set_mode func
}

# ------------------------------------------------------------------------------
# clk_mgmt depth
# ------------------------------------------------------------------------------

# Mean arrival of scan_clk at register clock pins, midway between early and
# late as the port budgets take it, at one corner of the shift mode.
proc shift_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene shift_$corner -digits 3 $pin]
        if {![regexp {\(scan_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "no scan_clk arrival at [get_full_name $pin] ($corner)"
        }
        set sum [expr {$sum + ($early + $late) / 2}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Gaps in ps between the clk_mgmt and the clk_smp registers, by corner
proc clk_mgmt_gaps {mgmt_pins smp_mean} {
    return [dict map {corner mean} $smp_mean {
        expr {[shift_arrival $mgmt_pins $corner] - $mean}
    }]
}

proc worst_gap {gaps} {
    return [tcl::mathfunc::max {*}[lmap gap [dict values $gaps] {expr {abs($gap)}}]]
}

# Takes a delay cell out of the clk_mgmt chain and joins its loads to its
# input net. The cell and its loads are tree cells marked dont_touch, which the
# database does not let go of until the mark is lifted.
proc drop_delay_cell {inst} {
    $inst setDoNotTouch 0
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst} {
            continue
        }
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input
        $load setDoNotTouch $kept
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# The clk_mgmt registers take the mean arrival of the clk_smp registers in the
# shift mode, where both trees start at scan_clk, so that the paths between the
# trees see no skew and the clk_mgmt port registers sit at the mean arrival.
# Delay cells between the clk_mgmt multiplexer and its tree are added, or taken
# out, one at a time while that narrows the worse gap of the two corners. Wire
# delay, which the corners share, is a larger part of the clk_smp path than of
# the delay cells, so the two corners can't both match.
proc balance_clk_mgmt {estimate} {
    set block [ord::get_db_block]
    set mux   [$block findInst u_clkmux_mgmt.u_mux]
    if {$mux eq "NULL"} {
        error "no clk_mgmt multiplexer u_clkmux_mgmt.u_mux"
    }
    lassign [$mux getLocation] x y
    set dbu      [$block getDbUnitsPerMicron]
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set cells    {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}

    set mgmt_pins [all_registers -clock clk_mgmt -clock_pins]
    set smp_pins  {}
    foreach pin [all_registers -clock clk_smp -clock_pins] {
        if {![get_property [$pin instance] is_macro]} {
            lappend smp_pins $pin
        }
    }
    set smp_mean [dict create]
    foreach corner {slow fast} {
        dict set smp_mean $corner [shift_arrival $smp_pins $corner]
    }
    set gaps [clk_mgmt_gaps $mgmt_pins $smp_mean]
    puts [format "clk_mgmt against clk_smp in shift: %+.1f ps slow, %+.1f ps fast" \
        [dict get $gaps slow] [dict get $gaps fast]]

    set added   0
    set removed 0
    while {[worst_gap $gaps] > 5.0 && $added + $removed < 16} {

        # One cell more, of the kind that comes closest
        set cell [insert_buffer -buffer_cell [lindex $cells 0] \
            -net [get_nets -of_objects [get_pins u_clkmux_mgmt.u_mux/Y]] -location $location \
            -buffer_name clk_delay_mgmt -net_name clk_delay_mgmt]
        set inst [$block findInst [get_full_name $cell]]
        estimate_parasitics $estimate
        set best_gaps $gaps
        set best_cell ""
        foreach master $cells {
            replace_cell $cell $master
            set trial [clk_mgmt_gaps $mgmt_pins $smp_mean]
            if {[worst_gap $trial] < [worst_gap $best_gaps]} {
                set best_gaps $trial
                set best_cell $master
            }
        }
        if {$best_cell ne ""} {
            replace_cell $cell $best_cell
            $inst setDoNotTouch 1
            set gaps $best_gaps
            incr added
            continue
        }
        drop_delay_cell $inst
        estimate_parasitics $estimate
        if {$added > 0} {
            break
        }

        # Or one cell fewer, the one next to the multiplexer
        set head ""
        foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal] && [string match clk_delay_mgmt* [[$iterm getInst] getName]]} {
                set head [$iterm getInst]
            }
        }
        if {$head eq ""} {
            break
        }
        set master [[$head getMaster] getName]
        drop_delay_cell $head
        estimate_parasitics $estimate
        set trial [clk_mgmt_gaps $mgmt_pins $smp_mean]
        if {[worst_gap $trial] < [worst_gap $gaps]} {
            set gaps $trial
            incr removed
            continue
        }
        set cell [insert_buffer -buffer_cell $master \
            -net [get_nets -of_objects [get_pins u_clkmux_mgmt.u_mux/Y]] -location $location \
            -buffer_name clk_delay_mgmt -net_name clk_delay_mgmt]
        [$block findInst [get_full_name $cell]] setDoNotTouch 1
        estimate_parasitics $estimate
        break
    }
    puts [format "clk_mgmt against clk_smp in shift: %+.1f ps slow, %+.1f ps fast, %d delay cells added, %d removed" \
        [dict get $gaps slow] [dict get $gaps fast] $added $removed]
}
