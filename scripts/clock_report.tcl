# ==============================================================================
# clock_report.tcl : clk_smp insertion delay and skew by region
# ==============================================================================

# Run as: openroad -exit -no_init scripts/clock_report.tcl with SKE_DEF set to
# a DEF after the clock tree, SKE_SPEF to its extracted parasitics (empty for
# placement estimates) and PLATFORM_DIR to the kit's platform folder. Prints
# one line a region and corner and ends with "N passed, N failed"; exits 1 on
# any failure.

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set macros       {fakeram7_64x256 fakeram_256x64 fakeram7_128x64}

set insertion_limit 350.0
set skew_limit      80.0
set port_share      0.05

# ------------------------------------------------------------------------------
# Layout and timing views
# ------------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
}

define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        foreach {group date} {SEQ 220123 AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            set file $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$date.lib
            if {![file exists $file]} {
                set file $file.gz
            }
            read_liberty -corner $corner $file
        }
    }
    foreach macro $macros {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

read_def $::env(SKE_DEF)

set ::clock_tree_built 1
read_sdc constraints/$::env(SDC_SET)_func.sdc
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
if {[info exists ::env(SKE_SPEF)] && $::env(SKE_SPEF) ne ""} {
    read_spef -corner slow $::env(SKE_SPEF)
    read_spef -corner fast $::env(SKE_SPEF)
    set parasitics "extracted ($::env(SKE_SPEF))"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Sinks by region
# ------------------------------------------------------------------------------

proc clean_name {name} {
    return [string map {\\ {}} $name]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] drives no net"
}

proc find_instance {pattern master_pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [clean_name [$inst getName]]] &&
            [string match $master_pattern [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    error "no instance of $master_pattern as $pattern"
}

# Clock pins below a net, through buffers, inverters and the gates inside a
# region, not through the gates of other regions.
proc sinks_below {net {stops {}}} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$inst in $stops} {
                continue
            } elseif {[regexp {^(BUF|INV|HB|ICG)} $master]} {
                lappend pending [output_net $inst]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc is_macro {iterm} {
    return [[[$iterm getInst] getMaster] isBlock]
}

# The four regional gates, and any other gate of a unit on the root net
set root     [find_instance u_clkmux_smp.* AO22*]
set regions  {}
set gates    {}
foreach region {capture bank refine output} {
    set gate($region) [find_instance u_cg_$region.* ICG*]
}
set root_gates {}
set pending [list [output_net $root]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            lappend root_gates $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            lappend pending [output_net $inst]
        }
    }
}
foreach inst $root_gates {
    set region [string range [lindex [split [clean_name [$inst getName]] .] 0] 2 end]
    if {[regexp {^cg_(.*)$} $region -> name]} {
        set region $name
    }
    set gate($region) $inst
}
foreach region [lsort [array names gate]] {
    lappend regions $region
    lappend gates $gate($region)
}
foreach region $regions {
    set pins($region) [sinks_below [output_net $gate($region)]]
}
set pins(ungated) [sinks_below [output_net $root] $gates]
lappend regions ungated

set pins(sram) {}
foreach region $regions {
    set registers {}
    foreach iterm $pins($region) {
        if {[is_macro $iterm]} {
            lappend pins(sram) $iterm
        } else {
            lappend registers $iterm
        }
    }
    set pins($region) $registers
}
set pins(all) {}
foreach region [concat $regions sram] {
    set pins(all) [concat $pins(all) $pins($region)]
}

# Registers on port paths: those that a data input reaches, or that reach an
# output, through combinational cells alone.
proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" &&
        ![string match ICG* [$master getName]]}]
}

proc port_registers {inputs outputs} {
    set block [ord::get_db_block]
    set found {}
    set pending {}
    foreach port $inputs {
        lappend pending [list [[$block findBTerm [get_full_name $port]] getNet] forward]
    }
    foreach port $outputs {
        lappend pending [list [[$block findBTerm [get_full_name $port]] getNet] backward]
    }
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net direction
        if {$net eq "NULL" || [dict exists $seen $direction,[$net getName]]} {
            continue
        }
        dict set seen $direction,[$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$direction eq "forward" && ![$iterm isInputSignal]} {
                continue
            }
            if {$direction eq "backward" && ![$iterm isOutputSignal]} {
                continue
            }
            if {[is_register $inst]} {
                dict set found [$inst getName] [$inst findITerm CLK]
            } elseif {![[$inst getMaster] isBlock]} {
                foreach other [$inst getITerms] {
                    if {[$other getNet] eq "NULL" || [$other getSigType] ne "SIGNAL"} {
                        continue
                    }
                    if {$direction eq "forward" && [$other isOutputSignal] ||
                        $direction eq "backward" && [$other isInputSignal]} {
                        lappend pending [list [$other getNet] $direction]
                    }
                }
            }
        }
    }
    return [dict values $found]
}

set pins(port_smp) [port_registers \
    [get_ports {tap_data[*] slot_start}] \
    [get_ports {coef_delay[*] coef_taps[*] coef_gain[*] coef_phase[*] coef_valid}]]
set pins(port_mgmt) [port_registers \
    [get_ports {pkt_in_data[*] pkt_in_last pkt_in_valid pkt_out_ready}] \
    [get_ports {pkt_out_data[*] pkt_out_last pkt_out_valid pkt_in_ready}]]
set pins(mgmt) [sinks_below [output_net [find_instance u_clkmux_mgmt.* AO22*]]]

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Early and late arrival of the rising clock edge, derates included.
foreach pin [all_registers -clock_pins] {
    set sta_pin([clean_name [get_full_name $pin]]) $pin
}

proc arrivals {iterm corner} {
    set name [clean_name [$iterm getName /]]
    if {![info exists ::sta_pin($name)]} {
        error "$name is no register clock pin of the timer"
    }
    set pin $::sta_pin($name)
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [$iterm getName /] ($corner)"
    }
    return [list $early $late]
}

foreach corner {slow fast} {
    foreach group {all port_mgmt mgmt} {
        foreach iterm $pins($group) {
            set arrival($corner,[$iterm getName /]) [arrivals $iterm $corner]
        }
    }
}

set passed 0
set failed 0

proc judge {ok} {
    global passed failed
    if {$ok} {
        incr passed
        return PASS
    }
    incr failed
    return FAIL
}

proc stats {values} {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $low $high $mean]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts ""
puts "Design  [$block getName], parasitics: $parasitics"
puts "Insertion is the late arrival at the clock pin, with the 5% derate. Limits:"
puts [format "insertion %.0f ps, skew %.0f ps, port registers within %.0f%% of the period of the mean" \
    $insertion_limit $skew_limit [expr {100 * $port_share}]]
puts ""
puts [format "%-6s %-12s %6s %8s %8s %8s  %s" corner region sinks min max skew verdict]

set labels {}
foreach region $regions {
    lappend labels $region [expr {$region eq "refine" ? "refinement" : $region}]
}
lappend labels sram "SRAM clock" all "all sinks"
foreach corner {slow fast} {
    set kit_corner [dict get {slow SS fast FF} $corner]
    foreach {group label} $labels {
        if {![llength $pins($group)]} {
            puts [format "%-6s %-12s no sinks found  %s" $kit_corner $label [judge 0]]
            continue
        }
        set late [lmap iterm $pins($group) {lindex $arrival($corner,[$iterm getName /]) 1}]
        lassign [stats $late] low high
        set skew [expr {$high - $low}]
        set ok [expr {$high <= $insertion_limit && $skew <= $skew_limit}]
        puts [format "%-6s %-12s %6d %8.1f %8.1f %8.1f  %s" \
            $kit_corner $label [llength $late] $low $high $skew [judge $ok]]
    }

    # Port registers against the mean of their clock's registers, both taken
    # midway between early and late, as the port budgets are.
    foreach {group all_group clock} {port_smp all clk_smp port_mgmt mgmt clk_mgmt} {
        set mean_pins [lmap iterm $pins($all_group) {
            if {[is_macro $iterm]} continue
            set iterm
        }]
        set mid {}
        foreach iterm $mean_pins {
            lassign $arrival($corner,[$iterm getName /]) early late
            lappend mid [expr {($early + $late) / 2}]
        }
        lassign [stats $mid] - - mean
        set offsets {}
        foreach iterm $pins($group) {
            lassign $arrival($corner,[$iterm getName /]) early late
            lappend offsets [expr {($early + $late) / 2 - $mean}]
        }
        if {![llength $offsets]} {
            puts [format "%-6s %-12s no registers found  %s" $kit_corner "ports $clock" [judge 0]]
            continue
        }
        set period [get_property [get_clocks $clock] period]
        set limit  [expr {$port_share * $period}]
        lassign [stats $offsets] low high
        set ok [expr {abs($low) <= $limit && abs($high) <= $limit}]
        puts [format "%-6s %-12s %6d %8.1f %8.1f %8.1f  %s (offset from mean %.1f, limit %.1f)" \
            $kit_corner "ports [string range $clock 4 end]" [llength $offsets] $low $high \
            [expr {$high - $low}] [judge $ok] $mean $limit]
    }
}

puts ""
puts "$passed passed, $failed failed"

# A limit that is missed ends the run with 3, so that the flow can tell a miss
# from a run that broke.
if {$failed} {
    exit 3
}
