# ==============================================================================
# chip_trial_check.tcl : pin, obstruction and supply queries after routing
# ==============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set result $::env(CHIP_TRIAL_DIR)
set report [open $result/chip_trial.rpt w]
set failed 0

proc verdict {item ok text} {
    set line [format "%s %-11s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
    puts $::report $line
    puts $line
    if {!$ok} {
        incr ::failed
    }
}

proc first_of {entries} {
    if {![llength $entries]} {
        return ""
    }
    lassign [lindex $entries 0] name inst shape
    return ", first $name on $inst at [shape_text $shape]"
}

# Union-find over shape indices
proc find {parents index} {
    upvar $parents parent
    while {$parent($index) != $index} {
        set parent($index) $parent($parent($index))
        set index $parent($index)
    }
    return $index
}

# Number of separate pieces that the terminals of a net fall into. Shapes
# join where they touch on one layer or belong to one via.
proc terminal_pieces {shapes terminal_of} {
    set count [llength $shapes]
    for {set i 0} {$i < $count} {incr i} {
        set parent($i) $i
    }
    for {set i 0} {$i < $count} {incr i} {
        set a [lindex $shapes $i]
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set b [lindex $shapes $j]
            if {[touches $a $b] || ([lindex $a 5] ne "" && [lindex $a 5] eq [lindex $b 5])} {
                set parent([find parent $i]) [find parent $j]
            }
        }
    }
    set pieces {}
    foreach index [dict keys $terminal_of] {
        dict set pieces [find parent $index] 1
    }
    return [dict size $pieces]
}

set obstructions {}
set block_top    0
foreach inst [$block getInsts] {
    foreach shape [obstruction_shapes $inst] {
        lappend obstructions [list $inst $shape]
    }
    set block_top [expr {max($block_top, [[$inst getBBox] yMax])}]
}

# ------------------------------------------------------------------------------
# Signal nets
# ------------------------------------------------------------------------------

set signal_nets  0
set open_nets    {}
set pins_total   {}
set pins_reached {}
set on_blockage  {}
set in_channel   {}

foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    incr signal_nets
    set wires       [wire_shapes $net]
    set shapes      $wires
    set terminal_of {}
    set edges       {}
    foreach iterm [$net getITerms] {
        foreach shape [iterm_shapes $iterm] {
            dict set terminal_of [llength $shapes] [$iterm getName]
            lappend shapes $shape
        }
        lappend edges [pin_edge [$iterm getInst] $shape]
    }
    foreach bterm [$net getBTerms] {
        foreach shape [bterm_shapes $bterm] {
            dict set terminal_of [llength $shapes] [$bterm getName]
            lappend shapes $shape
        }
    }

    set connected [expr {[terminal_pieces $shapes $terminal_of] == 1}]
    if {!$connected} {
        lappend open_nets [$net getName]
    }
    foreach edge $edges {
        dict incr pins_total $edge
        dict incr pins_reached $edge $connected
    }

    # Routed metal on the abstract's obstruction, also where it lies over a
    # pin shape, is where a router that honours the abstract could not go.
    foreach shape $wires {
        foreach obstruction $obstructions {
            lassign $obstruction inst blocked
            if {[overlaps $shape $blocked]} {
                lappend on_blockage [list [$net getName] [$inst getName] [intersection $shape $blocked]]
                break
            }
        }
        if {[lindex $shape 0] eq "M5" && [lindex $shape 4] > $block_top && "N" ni $edges} {
            lappend in_channel [list [$net getName] "the north channel" $shape]
        }
    }
}

set by_edge {}
foreach edge {N W E S} {
    if {[dict exists $pins_total $edge]} {
        lappend by_edge "$edge [dict get $pins_reached $edge]/[dict get $pins_total $edge]"
    }
}
set reached [tcl::mathop::+ {*}[dict values $pins_reached]]
set total   [tcl::mathop::+ {*}[dict values $pins_total]]
set first   [expr {[llength $open_nets] ? ", first [lrange $open_nets 0 4]" : ""}]
verdict pins [expr {$total > 0 && $reached == $total}] \
    "$reached of $total instance pins reached ([join $by_edge {, }]), [llength $open_nets] of $signal_nets nets open$first"

set blocked_nets [llength [lsort -unique [lmap entry $on_blockage { lindex $entry 0 }]]]
verdict obstruction [expr {![llength $on_blockage]}] \
    "[llength $on_blockage] routed shapes of $blocked_nets nets lie on the abstract's obstruction[first_of $on_blockage]"

verdict channel [expr {![llength $in_channel]}] \
    "[llength $in_channel] M5 shapes of other nets in the north channel[first_of $in_channel]"

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

# The detailed router's report, where this session routed, and the router's
# own check of the database as it stands now.
drt::check_drc -output_file $result/check_drc.rpt
set counts {}
foreach file {route_drc.rpt check_drc.rpt} {
    if {[file exists $result/$file]} {
        set stream [open $result/$file]
        lappend counts [regexp -all -line {^\s*violation type:} [read $stream]] $file
        close $stream
    }
}
set violations 0
foreach {count file} $counts {
    incr violations $count
}
verdict violations [expr {$violations == 0}] \
    [join [lmap {count file} $counts { string cat "$count in $file" }] ", "]

# ------------------------------------------------------------------------------
# Supply landings
# ------------------------------------------------------------------------------

set straps       0
set landed       0
set vias         0
set under_block  {}
foreach net_name {VDD VSS} {
    set net     [$block findNet $net_name]
    set landing [special_via_shapes $net M9]
    incr vias [llength $landing]
    foreach iterm [$net getITerms] {
        foreach strap [iterm_shapes $iterm] {
            if {[lindex $strap 0] ne "M9"} {
                continue
            }
            incr straps
            set hits [llength [lmap via $landing { if {[contains $strap $via]} { set via } else continue }]]
            if {!$hits} {
                continue
            }
            incr landed
            foreach obstruction $obstructions {
                lassign $obstruction inst blocked
                if {$inst eq [$iterm getInst] && [overlaps $strap $blocked]} {
                    lappend under_block [list $net_name [$inst getName] [intersection $strap $blocked]]
                    break
                }
            }
        }
    }
}
verdict supply [expr {$straps > 0 && $landed == $straps}] \
    "$landed of $straps M9 straps landed from the Pad grid ($vias via arrays)"

verdict landing [expr {![llength $under_block]}] \
    "[llength $under_block] of $landed landed straps lie under the abstract's M9 obstruction[first_of $under_block]"

puts $report "$failed items failed"
close $report
