# ==============================================================================
# spare.tcl : spare cell groups for metal-only changes
# ==============================================================================

# Sourced by flow/place.tcl after global placement, before the scan chains
# are stitched and before the clock tree. One group stands near each point of
# a square grid over the core (SPARE_PITCH), on the nearest run of free sites
# of one row within SPARE_REACH of the point. A point with no such run, inside
# a macro or its halo, gets no group. Every input of a group, the
# flip-flop's clock and data included, sits on the group's own TIELO, and
# every output is left open. The gates are dont_touch; the flip-flop is left
# free, since the tree builder stops on a dont_touch flip-flop. Groups are
# FIRM, so that legalization places the logic around them.

source flow/abstract.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# The tie cell is spare_NN_tie and its net spare_NN_lo: a net of the same
# name as an instance would make the parasitics' internal nodes read as
# that instance's pins.

# Cells of one group in row order, the tie in the middle. RVT, in drive
# strengths that synthesis uses, and none that the flow holds as do-not-use.
set spare_group {
    DFFHQNx1 XOR2x2 AOI22x1 NAND2x1 NAND2x1 INVx1 TIELOx1
    INVx1 NOR2x1 NOR2x1 OAI22x1 AND3x1 OR3x1 BUFx2
}
set spare_pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set spare_reach [expr {round($::env(SPARE_REACH) * $dbu)}]

proc spare_um {value} {
    return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

set masters {}
set group_width 0
foreach cell $spare_group {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    if {$master eq "NULL"} {
        error "spare cell ${cell}_ASAP7_75t_R not in the libraries"
    }
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern ${cell}_ASAP7_75t_R]} {
            error "spare cell ${cell}_ASAP7_75t_R is do-not-use ($pattern)"
        }
    }
    lappend masters $master
    incr group_width [$master getWidth]
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Macros with their halos, placement blockages and the signal pins'
# channels, as {xmin ymin xmax ymax}.
set keepouts {}
set counts [dict create macros 0 blockages 0 channels 0]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    lassign {0 0 0 0} left bottom right top
    if {$halo ne "NULL"} {
        lassign [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] left bottom right top
    }
    lappend keepouts [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
        [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
    dict incr counts macros
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict incr counts blockages
}
foreach pin [pin_channels] {
    lassign $pin name layer shape channel supply
    if {!$supply} {
        lappend keepouts $channel
        dict incr counts channels
    }
}
puts "spare keep-outs: [dict get $counts macros] macros with halos,\
    [dict get $counts blockages] placement blockages, [dict get $counts channels] pin channels"

# Fixed cells (taps and end caps) by row, as x intervals.
proc row_span {row} {
    set box [$row getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set rows {}
foreach row [$block getRows] {
    lappend rows [list $row {*}[row_span $row]]
}
set fixed [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        continue
    }
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
}

# The free intervals of one row, with no keep-out and no fixed cell.
proc free_intervals {row_entry keepouts fixed} {
    lassign $row_entry row x0 y0 x1 y1
    set cuts {}
    foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$ky0 < $y1 && $ky1 > $y0} {
            lappend cuts [list $kx0 $kx1]
        }
    }
    if {[dict exists $fixed $y0]} {
        lappend cuts {*}[dict get $fixed $y0]
    }
    return [spare_subtract [list [list $x0 $x1]] $cuts]
}

# The parts of the interval list INTERVALS outside every interval of CUTS.
proc spare_subtract {intervals cuts} {
    set result $intervals
    foreach cut $cuts {
        lassign $cut c0 c1
        set next {}
        foreach interval $result {
            lassign $interval i0 i1
            if {$c1 <= $i0 || $c0 >= $i1} {
                lappend next $interval
                continue
            }
            if {$c0 > $i0} {
                lappend next [list $i0 $c0]
            }
            if {$c1 < $i1} {
                lappend next [list $c1 $i1]
            }
        }
        set result $next
    }
    return $result
}

# ------------------------------------------------------------------------------
# Group sites
# ------------------------------------------------------------------------------

# For a grid point, the row and left edge of the free run nearest to it
# (distance from the point to the group's centre), or an empty list.
proc nearest_run {gx gy rows keepouts fixed width reach} {
    set best {}
    set best_distance [expr {$reach + 1}]
    foreach row_entry $rows {
        lassign $row_entry row x0 y0 x1 y1
        set dy [expr {abs(($y0 + $y1) / 2 - $gy)}]
        if {$dy > $reach} {
            continue
        }
        set site [[$row getSite] getWidth]
        foreach interval [free_intervals $row_entry $keepouts $fixed] {
            lassign $interval i0 i1
            # Site-aligned left edges that keep the whole group inside.
            set lo [expr {$x0 + (($i0 - $x0 + $site - 1) / $site) * $site}]
            set hi [expr {$x0 + (($i1 - $width - $x0) / $site) * $site}]
            if {$hi < $lo} {
                continue
            }
            set want [expr {$x0 + (($gx - $width / 2 - $x0) / $site) * $site}]
            set left [expr {min(max($want, $lo), $hi)}]
            set dx [expr {abs($left + $width / 2 - $gx)}]
            set distance [expr {hypot($dx, $dy)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $row $left $y0]
            }
        }
    }
    return $best
}

set core [$block getCoreArea]
set columns [expr {int(([$core dx]) / $spare_pitch)}]
set lines   [expr {int(([$core dy]) / $spare_pitch)}]
# The grid is centred on the core.
set grid_x0 [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $spare_pitch) / 2}]
set grid_y0 [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $spare_pitch) / 2}]

set group 0
set skipped {}
set report [open $::env(RESULT_DIR)/spare.rpt w]
puts $report "# spare groups: name, grid point, row origin of the group (um), cells"
for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set gx [expr {$grid_x0 + $i * $spare_pitch}]
        set gy [expr {$grid_y0 + $j * $spare_pitch}]
        set run [nearest_run $gx $gy $rows $keepouts $fixed $group_width $spare_reach]
        if {$run eq ""} {
            lappend skipped "([spare_um $gx], [spare_um $gy])"
            continue
        }
        lassign $run row x y
        set name [format spare_%02d $group]
        set tie_net [odb::dbNet_create $block ${name}_lo]
        set cells {}
        set index 0
        foreach master $masters {
            set cell [string map {_ASAP7_75t_R ""} [$master getName]]
            if {[string match TIELO* $cell]} {
                set inst [odb::dbInst_create $block $master ${name}_tie]
            } else {
                set inst [odb::dbInst_create $block $master [format %s_%02d_%s $name $index [string tolower $cell]]]
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [$master getWidth]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                # Signal and clock pins; the flip-flop's clock is a clock pin.
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[string match TIELO* $cell]} {
                    if {[$mterm getIoType] eq "OUTPUT"} {
                        $iterm connect $tie_net
                    }
                } elseif {[$mterm getIoType] eq "INPUT"} {
                    $iterm connect $tie_net
                }
            }
            if {![string match DFF* $cell]} {
                set_dont_touch [get_cells [$inst getName]]
            }
            lappend cells $cell
            incr index
        }
        set_dont_touch [get_nets ${name}_lo]
        lassign $run row left y
        # A placed group keeps the next ones off its sites.
        lappend keepouts [list $left $y $x [expr {$y + [[$row getSite] getHeight]}]]
        puts $report "$name ([spare_um $gx], [spare_um $gy]) ([spare_um $left], [spare_um $y]) [join $cells { }]"
        incr group
    }
}
puts $report "# grid points without a group: [llength $skipped] [join $skipped { }]"
close $report
puts "spare groups: $group of [expr {$columns * $lines}] grid points,\
    [expr {$group * [llength $spare_group]}] cells, grid ${columns} x ${lines} at [spare_um $spare_pitch] um"
if {$group == 0} {
    error "no spare group placed"
}
