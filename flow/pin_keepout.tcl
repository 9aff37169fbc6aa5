# ==============================================================================
# pin_keepout.tcl : pin channels kept free of other nets while routing
# ==============================================================================

# A wire end or via of another net inside a pin's channel (flow/abstract.tcl)
# lies in the end-of-line keep-out of the chip's wire on that pin, and neither
# the router nor the DRC of the block sees it. pin_keepout_create blocks, on
# each signal pin's layer, the channels of the pins on that layer and edge,
# except a column over every pin that reaches one spacing beyond each side of
# the pin, so that each pin's own net still reaches it along its channel.
# Each blockage takes the width of one wire, since at its drawn width the
# router would space wires from it as from wide metal. pin_keepout_destroy
# removes them after detailed routing.

source flow/abstract.tcl

# The parts of the interval list INTERVALS ({lo hi} ...) outside every
# interval of CUTS.
proc pin_keepout_subtract {intervals cuts} {
    set result $intervals
    foreach cut [lsort -integer -index 0 $cuts] {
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

# The union of an interval list, sorted.
proc pin_keepout_union {intervals} {
    set result {}
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval i0 i1
        if {[llength $result] && $i0 <= [lindex $result end 1]} {
            lset result end 1 [expr {max([lindex $result end 1], $i1)}]
        } else {
            lappend result $interval
        }
    }
    return $result
}

proc pin_keepout_create {} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set die   [$block getDieArea]

    # Signal pins by layer and edge: their channels' extent across the edge
    # (along), their depth from the edge (into), and each pin's column.
    set groups [dict create]
    foreach item [pin_channels] {
        lassign $item name layer_name shape channel supply
        if {$supply} {
            continue
        }
        set layer    [$tech findLayer $layer_name]
        set spacing  [$layer getSpacing]
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
        lassign $shape px0 py0 px1 py1
        lassign $channel cx0 cy0 cx1 cy1
        if {$vertical} {
            set edge [expr {$cy0 <= [$die yMin] ? "south" : "north"}]
            set along [list $cx0 $cx1]
            set into  [list $cy0 $cy1]
            set column [list [expr {$px0 - $spacing}] [expr {$px1 + $spacing}]]
        } else {
            set edge [expr {$cx0 <= [$die xMin] ? "west" : "east"}]
            set along [list $cy0 $cy1]
            set into  [list $cx0 $cx1]
            set column [list [expr {$py0 - $spacing}] [expr {$py1 + $spacing}]]
        }
        set key [list $layer_name $edge $vertical]
        dict lappend groups $key [list $along $into $column]
    }

    set blockages {}
    dict for {key pins} $groups {
        lassign $key layer_name edge vertical
        set layer [$tech findLayer $layer_name]
        set into0 [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1 0}]]
        set into1 [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 1 1}]]
        set free [pin_keepout_subtract [pin_keepout_union [lmap pin $pins {lindex $pin 0}]] \
            [lmap pin $pins {lindex $pin 2}]]
        foreach interval $free {
            lassign $interval a0 a1
            if {$vertical} {
                set box [list $a0 $into0 $a1 $into1]
            } else {
                set box [list $into0 $a0 $into1 $a1]
            }
            set blockage [odb::dbObstruction_create $block $layer {*}$box]
            $blockage setEffectiveWidth [$layer getWidth]
            lappend blockages $blockage
        }
        puts [format "Pin keep-out: %d blockages on %s along the %s edge, %d pins" \
            [llength $free] $layer_name $edge [llength $pins]]
    }
    return $blockages
}

proc pin_keepout_destroy {blockages} {
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
}
