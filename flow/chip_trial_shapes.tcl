# ==============================================================================
# chip_trial_shapes.tcl : pin, wire and obstruction shapes on the chip
# ==============================================================================

# Every shape is a list {layer xlo ylo xhi yhi ?group?} in chip coordinates.

proc dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc shape_text {shape} {
    lassign $shape layer xlo ylo xhi yhi
    return "$layer ([um $xlo], [um $ylo]) to ([um $xhi], [um $yhi])"
}

# A master box placed by an instance, for the two orientations that the chip
# uses (R0 and MY).
proc placed_shape {inst box} {
    set bbox [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set xlo [expr {[$bbox xMax] - [$box xMax]}]
        set xhi [expr {[$bbox xMax] - [$box xMin]}]
    } else {
        set xlo [expr {[$bbox xMin] + [$box xMin]}]
        set xhi [expr {[$bbox xMin] + [$box xMax]}]
    }
    return [list [[$box getTechLayer] getName] \
        $xlo [expr {[$bbox yMin] + [$box yMin]}] $xhi [expr {[$bbox yMin] + [$box yMax]}]]
}

proc iterm_shapes {iterm} {
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [placed_shape [$iterm getInst] $box]
        }
    }
    return $shapes
}

proc bterm_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}

proc obstruction_shapes {inst} {
    return [lmap box [[$inst getMaster] getObstructions] { placed_shape $inst $box }]
}

# Edge of an instance nearest to a shape: N, S, W or E.
proc pin_edge {inst shape} {
    lassign $shape layer xlo ylo xhi yhi
    set bbox [$inst getBBox]
    set gaps [list \
        N [expr {[$bbox yMax] - $yhi}] S [expr {$ylo - [$bbox yMin]}] \
        W [expr {$xlo - [$bbox xMin]}] E [expr {[$bbox xMax] - $xhi}]]
    return [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
}

# Routed shapes of a net. The layers of one via share a group number, so
# that the via joins them.
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set iterator [odb::dbWireShapeItr]
    set shape    [odb::dbShape]
    set shapes   {}
    set group    0
    $iterator begin $wire
    while {[$iterator next $shape]} {
        incr group
        if {![$shape isVia]} {
            lappend shapes [list [[$shape getTechLayer] getName] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $group]
            continue
        }
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] \
                [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $group]
        }
    }
    return $shapes
}

# Special-wire via boxes of a net on one layer.
proc special_via_shapes {net layer} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            lassign [$sbox getViaXY] x y
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
                set via [$sbox getTechVia]
            }
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getName] eq $layer} {
                    lappend shapes [list $layer \
                        [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
        }
    }
    return $shapes
}

# Shapes on one layer that share a positive area; touching edges do not count.
proc overlaps {a b} {
    lassign $a la axlo aylo axhi ayhi
    lassign $b lb bxlo bylo bxhi byhi
    return [expr {$la eq $lb && $axlo < $bxhi && $bxlo < $axhi && $aylo < $byhi && $bylo < $ayhi}]
}

proc touches {a b} {
    lassign $a la axlo aylo axhi ayhi
    lassign $b lb bxlo bylo bxhi byhi
    return [expr {$la eq $lb && $axlo <= $bxhi && $bxlo <= $axhi && $aylo <= $byhi && $bylo <= $ayhi}]
}

proc intersection {a b} {
    lassign $a la axlo aylo axhi ayhi
    lassign $b lb bxlo bylo bxhi byhi
    return [list $la [expr {max($axlo, $bxlo)}] [expr {max($aylo, $bylo)}] \
        [expr {min($axhi, $bxhi)}] [expr {min($ayhi, $byhi)}]]
}

proc contains {outer inner} {
    lassign $outer lo oxlo oylo oxhi oyhi
    lassign $inner li ixlo iylo ixhi iyhi
    return [expr {$lo eq $li && $oxlo <= $ixlo && $ixhi <= $oxhi && $oylo <= $iylo && $iyhi <= $oyhi}]
}
